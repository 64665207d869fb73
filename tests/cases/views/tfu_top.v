// Small top for the view check

module tfu #(
  parameter LANES = 4
) (
  input  wire        core_clk,
  input  wire        axi_aclk,
  input  wire        req_valid,
  output wire        req_ready,
  input  wire [1:0]  req_data,
  output wire [1:0]  res_data,
  input  wire [1:0]  scan_in
);

  assign req_ready = req_valid;
  assign res_data = req_data;

endmodule
