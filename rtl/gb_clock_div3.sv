module gb_clock_div3 (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [1:0] phase,
  output logic       div_clk
);

  logic rise_q;
  logic fall_q;

  // both dividers keep their own registers, although they hold the same values
  (* keep *)
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= 1'b0;
    end else begin
      rise_q <= phase == 2'd0;
    end
  end

  (* keep *)
  always_ff @(negedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_q <= 1'b0;
    end else begin
      fall_q <= rise_q;
    end
  end

  // kit cell, so that the generated clocks have a fixed source pin
  sg13g2_or2_2 u_clock_or (
    .X(div_clk),
    .A(rise_q),
    .B(fall_q)
  );

endmodule
