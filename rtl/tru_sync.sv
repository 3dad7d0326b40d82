module tru_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]              sync_stage1;
  logic [STAGES-2:0][WIDTH-1:0] sync_tail;

  // d is asynchronous here, each bit on its own chain
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_tail[0] <= sync_stage1;
    for (int s = 1; s < STAGES - 1; s++) begin
      sync_tail[s] <= sync_tail[s-1];
    end
  end

  assign q = sync_tail[STAGES-2];

endmodule
