module gb_bunch_counter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        decoded,
  input  logic        bc0,
  input  logic        ocr,
  input  logic [11:0] bc0_offset,
  input  logic        offset_write,
  output logic [11:0] bunch,
  output logic        aligned,
  output logic        bc0_seen,
  output logic        mismatch,
  output logic [31:0] orbit
);

  localparam logic [11:0] LAST_BUNCH = 12'd3563;

  logic [11:0] bunch_following;

  assign bunch_following = (bunch == LAST_BUNCH) ? 12'd0 : bunch + 12'd1;

  // bunch register
  logic bunch_clock;

  gb_clock_gate u_bunch_gate (
    .clk(core_clk),
    .enable(decoded),
    .test_enable(scan_en),
    .gclk(bunch_clock)
  );

  always_ff @(posedge bunch_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bunch <= '0;
    end else if (bc0) begin
      bunch <= bc0_offset;
    end else begin
      bunch <= bunch_following;
    end
  end

  // alignment flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aligned <= 1'b0;
      bc0_seen <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      // offset_write follows the register load by one cycle, so a bc0 in that cycle has used the new offset and
      // finds the counter no longer aligned
      mismatch <= decoded & bc0 & aligned & ~offset_write & (bunch_following != bc0_offset);

      if (decoded && bc0) begin
        aligned <= 1'b1;
      end else if (offset_write) begin
        aligned <= 1'b0;
      end

      if (decoded && bc0) begin
        bc0_seen <= 1'b1;
      end
    end
  end

  // orbit counter
  logic orbit_enable;
  logic orbit_clock;

  assign orbit_enable = decoded & (bc0 | ocr);

  gb_clock_gate u_orbit_gate (
    .clk(core_clk),
    .enable(orbit_enable),
    .test_enable(scan_en),
    .gclk(orbit_clock)
  );

  always_ff @(posedge orbit_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      orbit <= '0;
    end else if (ocr) begin
      orbit <= '0;
    end else begin
      orbit <= orbit + 32'd1;
    end
  end

endmodule
