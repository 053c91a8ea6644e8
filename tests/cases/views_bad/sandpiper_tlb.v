module sandpiper_tlb (clk,
    hclk,
    tp0_req_valid,
    tp0_rsp_valid,
    tp0_rsp_status);
 input clk;
 input hclk;
 input tp0_req_valid;
 output tp0_rsp_valid;
 output [1:0] tp0_rsp_status;
endmodule
