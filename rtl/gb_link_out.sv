module gb_link_out (
  input  logic       link_div_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [7:0] symbol_a,
  input  logic [7:0] symbol_b,
  input  logic [7:0] scan_data,
  output logic [7:0] link_data,
  output logic       link_clk
);

  // bit 8 is the forwarded clock, which sends A = 1 and B = 0
  logic [8:0] first;
  logic [8:0] second;
  logic [8:0] rise_q;
  logic [8:0] fall_q;
  logic [8:0] combined;
  logic [8:0] test_data;
  logic [8:0] pad;
  logic       fall_clock;

  assign first = {1'b1, symbol_a};
  assign second = {1'b0, symbol_b};

  // the pad shows rise_q ^ fall_q, so each register stores its bit xor the other register
  always_ff @(posedge link_div_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= 9'd0;
    end else begin
      rise_q <= first ^ fall_q;
    end
  end

  // the falling registers run on one explicit inverter, which the flow places beside the divider
  sg13g2_inv_4 u_fall_clock (
    .A(link_div_clk),
    .Y(fall_clock)
  );

  always_ff @(posedge fall_clock or negedge rst_n) begin
    if (!rst_n) begin
      fall_q <= 9'd0;
    end else begin
      fall_q <= second ^ rise_q;
    end
  end

  // pad drivers
  // Every pad, the forwarded clock too, gets the same kit xor and mux cells, so data and clock see the
  // same cell delays to the pad. The clock pad's test input is its own xor, which keeps it running in test mode.
  assign test_data = {combined[8], scan_data};

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_pad
    sg13g2_xor2_1 u_xor (
      .A(rise_q[bit_index]),
      .B(fall_q[bit_index]),
      .X(combined[bit_index])
    );

    sg13g2_mux2_2 u_select (
      .A0(combined[bit_index]),
      .A1(test_data[bit_index]),
      .S(test_mode),
      .X(pad[bit_index])
    );
  end

  assign link_data = pad[7:0];
  assign link_clk = pad[8];

endmodule
