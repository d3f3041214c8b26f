// ============================================================================
// tgw_grant_stage.sv : grant registers above one partition
// ============================================================================
module tgw_grant_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic req_grant_in,
  input  logic rsp_grant_in,
  output logic req_grant_q,
  output logic rsp_grant_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_grant_q <= 1'b0;
      rsp_grant_q <= 1'b0;
    end else begin
      req_grant_q <= req_grant_in;
      rsp_grant_q <= rsp_grant_in;
    end
  end

endmodule
