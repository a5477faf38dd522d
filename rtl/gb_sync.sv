module gb_sync #(
  parameter int WIDTH = 1,
  parameter bit FALLING = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  if (FALLING) begin : g_falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end

endmodule
