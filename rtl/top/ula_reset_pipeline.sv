// Reset pipeline to the partitions and the end of their reset walks
module ula_reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] init_done,
  output logic       partition_rst_n,
  output logic       walk_done
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_n;
    stage[1] <= stage[0];
  end

  assign partition_rst_n = stage[1];

  // The partitions enter and leave reset up to three edges after the top, so
  // their init_done pins count only while the pipeline output is released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done <= 1'b0;
    end else begin
      walk_done <= partition_rst_n && (init_done == 5'b11111);
    end
  end

endmodule
