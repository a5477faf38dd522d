module gb_sram_bank (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        sram_allow,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  row,
  input  logic [1:0]  quarter,
  input  logic [15:0] write_data,
  input  logic [15:0] write_mask,
  output logic [63:0] read_data,
  output logic        read_issued
);

  // input registers, placed at the macro
  logic read_q;
  logic write_q;
  logic [8:0] row_q;
  logic [1:0] quarter_q;
  logic [15:0] data_q;
  logic [15:0] mask_q;
  logic row_clock;
  logic data_clock;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read;
      write_q <= write;
    end
  end

  gb_clock_gate u_row_gate (
    .clk(core_clk),
    .enable(read | write),
    .test_enable(scan_en),
    .gclk(row_clock)
  );

  always_ff @(posedge row_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_q <= '0;
    end else begin
      row_q <= row;
    end
  end

  gb_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(write),
    .test_enable(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quarter_q <= '0;
      data_q <= '0;
      mask_q <= '0;
    end else begin
      quarter_q <= quarter;
      data_q <= write_data;
      mask_q <= write_mask;
    end
  end

  // enables are cut while a core reset is pending and during shift, so a reset edge
  // or a shifted pattern never reaches the macro while it is enabled
  logic allow;
  logic bank_enable;
  logic bank_write;
  logic bank_read;
  logic [63:0] bit_mask;

  assign allow = sram_allow & ~scan_en;
  assign bank_enable = (read_q | write_q) & allow;
  assign bank_write = write_q & allow;
  assign bank_read = read_q & allow;
  assign read_issued = bank_enable & bank_read;

  for (genvar index = 0; index < 4; index++) begin : g_quarter
    assign bit_mask[16 * index +: 16] = (quarter_q == 2'(index)) ? mask_q : 16'd0;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(core_clk),
    .A_MEN(bank_enable),
    .A_WEN(bank_write),
    .A_REN(bank_read),
    .A_ADDR(row_q),
    .A_DIN({4{data_q}}),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
