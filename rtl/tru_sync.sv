module tru_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage [STAGES-1];

  // first stage samples d asynchronously, one chain per bit
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
  end

  for (genvar s = 0; s < STAGES - 1; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (s == 0) begin
        sync_stage[s] <= sync_stage1;
      end else begin
        sync_stage[s] <= sync_stage[s-1];
      end
    end
  end

  assign q = sync_stage[STAGES-2];

endmodule
