module lcp_sync #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit FALLING_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic first_stage;
  (* async_reg = "true" *) logic second_stage;

  generate
    if (FALLING_EDGE) begin : g_falling
      always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first_stage <= RESET_VALUE;
          second_stage <= RESET_VALUE;
        end else begin
          first_stage <= d;
          second_stage <= first_stage;
        end
      end
    end else begin : g_rising
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first_stage <= RESET_VALUE;
          second_stage <= RESET_VALUE;
        end else begin
          first_stage <= d;
          second_stage <= first_stage;
        end
      end
    end
  endgenerate

  assign q = second_stage;

endmodule
