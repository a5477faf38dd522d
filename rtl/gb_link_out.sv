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
  logic [8:0] pad;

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

  always_ff @(negedge link_div_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_q <= 9'd0;
    end else begin
      fall_q <= second ^ rise_q;
    end
  end

  assign pad = rise_q ^ fall_q;

  // pad drivers
  assign link_data = test_mode ? scan_data : pad[7:0];
  assign link_clk = pad[8];

endmodule
