module tfu (axi_aclk,
    core_clk,
    req_ready,
    req_valid,
    req_data,
    res_data,
    scan_in);
 input axi_aclk;
 input core_clk;
 output req_ready;
 input req_valid;
 input [1:0] req_data;
 output [1:0] res_data;
 input [1:0] scan_in;


 BUFx2_ASAP7_75t_L output_0 (.A(req_valid),
    .Y(req_ready));
endmodule
