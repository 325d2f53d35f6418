// Two-port register file, 64 x 64
module brp_ram_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_read_data;

  fakeregfile_64x64 u_macro (
    .rdata_out (macro_read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // Pin register
  always_ff @(posedge clk)
    read_data <= macro_read_data;

endmodule
