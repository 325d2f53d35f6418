// Metric table macro
module brp_ram_64x28 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // Register the macro inputs
  logic        enable_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [27:0] write_data_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
  end

  logic [27:0] macro_data;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // Capture read data only after a read, since the macro gives X otherwise
  logic read_q;

  always_ff @(posedge clk)
    read_q <= enable_q && !write_q;

  always_ff @(posedge clk) begin
    if (read_q)
      read_data <= macro_data;
  end

endmodule
