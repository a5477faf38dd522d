module gb_coarse_delay #(
  parameter int DEPTH = 32,
  parameter int DELAY_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   shift,
  input  logic [DELAY_WIDTH-1:0] delay,
  input  logic                   in_a,
  input  logic                   in_b,
  output logic                   out_a,
  output logic                   out_b,
  output logic                   idle
);

  localparam int GROUP = 8;
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;
  localparam int TAPS = 2 ** DELAY_WIDTH;

  // position k holds the symbol of k crossings ago, position 0 the current one
  wire [DEPTH:0] line_a;
  wire [DEPTH:0] line_b;
  logic [GROUPS-1:0] group_idle;

  assign line_a[0] = in_a;
  assign line_b[0] = in_b;

  // each group is clocked only when an active symbol enters or is inside it
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP + 1;
    localparam int LAST = (group + 1) * GROUP < DEPTH ? (group + 1) * GROUP : DEPTH;

    logic group_clk;
    logic feed_idle;
    logic [LAST-FIRST:0] entry_a;
    logic [LAST-FIRST:0] entry_b;

    assign group_idle[group] = ~|entry_a & &entry_b;
    assign feed_idle = ~line_a[FIRST-1] & line_b[FIRST-1];

    gb_clock_gate u_gate (
      .clk(clk),
      .enable(shift & ~(group_idle[group] & feed_idle)),
      .test_enable(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_a <= '0;
        entry_b <= '1;
      end else begin
        entry_a <= line_a[LAST-1:FIRST-1];
        entry_b <= line_b[LAST-1:FIRST-1];
      end
    end

    assign line_a[LAST:FIRST] = entry_a;
    assign line_b[LAST:FIRST] = entry_b;
  end

  assign idle = &group_idle;

  // taps past DEPTH read idle; the delay register never holds such a value
  logic [TAPS-1:0] tap_a;
  logic [TAPS-1:0] tap_b;

  assign tap_a = TAPS'(line_a);
  assign tap_b = ~TAPS'(~line_b);
  assign out_a = tap_a[delay];
  assign out_b = tap_b[delay];

endmodule
