// ----------------------------------------------------------------------
// gpac_reset_sync.sv    Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module gpac_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // These are the only flops with an asynchronous clear. Scan bypasses
  // them, so the pin drives the reset directly in test mode. The keep
  // attribute stops synthesis from merging two chains on the same reset
  // pin, which would give the port reset the core reset's fanout again.
  if (STAGES == 1) begin : g_single
    (* keep *) always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        stage <= '0;
      end else begin
        stage <= '1;
      end
    end
  end else begin : g_chain
    (* keep *) always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], 1'b1};
      end
    end
  end

  assign rst_n = test_mode ? arst_n : stage[STAGES-1];

endmodule
