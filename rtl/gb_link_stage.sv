module gb_link_stage (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic [1:0] phase,

  input  logic       l1a,
  input  logic       l1a_mask_write,
  input  logic       l1a_mask_data,
  input  logic       cmd_valid,
  input  logic [7:0] cmd,
  input  logic       calreq,
  input  logic       resync,
  input  logic [3:0] code,

  output logic       xing_start,
  output logic       bc_l1a,
  output logic       bc_valid,
  output logic [7:0] bc_cmd,
  output logic       bc_calreq,
  output logic       bc_resync,
  output logic [3:0] sch_code,
  output logic       l1a_mask,

  input  logic       lnk_a,
  input  logic       lnk_b,
  output logic       align_a,
  output logic       align_b
);

  logic load_clk;

  // every link keeps its own copies, placed at its framer, although they hold the same values
  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xing_start <= 1'b0;
    end else begin
      xing_start <= phase == 2'd2;
    end
  end

  // the mask acts here, ahead of the framer and its coarse delay, so a write meets the same word on every link
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l1a_mask <= 1'b0;
    end else if (l1a_mask_write) begin
      l1a_mask <= l1a_mask_data;
    end
  end

  // distribution and alignment registers, loaded at the end of phase 2
  gb_clock_gate u_gate (
    .clk(core_clk),
    .enable(phase == 2'd2),
    .test_enable(scan_en),
    .gclk(load_clk)
  );

  (* keep *)
  always_ff @(posedge load_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bc_l1a <= 1'b0;
      bc_valid <= 1'b0;
      bc_cmd <= 8'd0;
      bc_calreq <= 1'b0;
      bc_resync <= 1'b0;
      sch_code <= 4'd0;
      align_a <= 1'b0;
      align_b <= 1'b1;
    end else begin
      bc_l1a <= l1a & ~l1a_mask;
      bc_valid <= cmd_valid;
      bc_cmd <= cmd;
      bc_calreq <= calreq;
      bc_resync <= resync;
      sch_code <= code;
      align_a <= lnk_a;
      align_b <= lnk_b;
    end
  end

endmodule
