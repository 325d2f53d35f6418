// Tap store macro
module brp_ram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic         hold,
  output logic [127:0] read_data
);

  // Register the macro inputs, kept while held
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!hold) begin
      enable_q <= enable;
      write_q <= write;
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  logic [127:0] macro_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // Capture read data one edge after the held inputs were read.
  // While held, the macro reads the same word again at every edge, so the
  // word that left the input registers is still on rd_out one edge later.
  logic read_q;
  logic hold_q;

  always_ff @(posedge clk) begin
    read_q <= enable_q && !write_q;
    hold_q <= hold;
  end

  always_ff @(posedge clk) begin
    if (read_q && !hold_q)
      read_data <= macro_data;
  end

endmodule
