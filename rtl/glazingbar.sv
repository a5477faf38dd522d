module glazingbar (
  input  wire        core_clk,
  input  wire        ttc_clk,
  input  wire [15:0] ttc_data,
  output wire [15:0] link_data,
  output wire [1:0]  link_clk,
  input  wire        ring_clk,
  input  wire        ring_in,
  output wire        ring_out,
  output wire [1:0]  status,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  // supply pins of the pad cells are joined by abutment in the pad ring
  /* verilator lint_off PINMISSING */

  // signal pads
  logic core_clock;
  logic ttc_pad_clock;
  logic [15:0] ttc_word;
  logic ring_pad_clock;
  logic ring_input;
  logic reset_n;
  logic test;
  logic shift_pin;
  logic [15:0] link_pin;
  logic [1:0] link_clock_pin;
  logic ring_output;
  logic [1:0] status_pin;

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clock));
  sg13g2_IOPadIn u_pad_ttc_clk (.pad(ttc_clk), .p2c(ttc_pad_clock));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_pad_clock));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_input));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(reset_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(shift_pin));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_output));

  for (genvar n = 0; n < 16; n++) begin : g_ttc_data
    sg13g2_IOPadIn u_pad (.pad(ttc_data[n]), .p2c(ttc_word[n]));
  end

  for (genvar n = 0; n < 16; n++) begin : g_link_data
    sg13g2_IOPadOut30mA u_pad (.pad(link_data[n]), .c2p(link_pin[n]));
  end

  for (genvar k = 0; k < 2; k++) begin : g_link_clk
    sg13g2_IOPadOut30mA u_pad (.pad(link_clk[k]), .c2p(link_clock_pin[k]));
  end

  for (genvar k = 0; k < 2; k++) begin : g_status
    sg13g2_IOPadOut16mA u_pad (.pad(status[k]), .c2p(status_pin[k]));
  end

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  /* verilator lint_on PINMISSING */

  // scan_en is only meaningful in test mode, so a floating pin cannot open the clock gates in operation
  logic scan_enable;

  assign scan_enable = shift_pin & test;

  // clock multiplexers
  logic ttc_clock;
  logic ring_clock;
  logic [1:0] divided_clock;
  logic [1:0] link_div_clock;

  gb_clock_mux u_ttc_clock_mux (
    .clk0(ttc_pad_clock),
    .clk1(core_clock),
    .select(test),
    .clk_out(ttc_clock)
  );

  gb_clock_mux u_ring_clock_mux (
    .clk0(ring_pad_clock),
    .clk1(core_clock),
    .select(test),
    .clk_out(ring_clock)
  );

  gb_clock_mux u_link_clock_mux0 (
    .clk0(divided_clock[0]),
    .clk1(core_clock),
    .select(test),
    .clk_out(link_div_clock[0])
  );

  gb_clock_mux u_link_clock_mux1 (
    .clk0(divided_clock[1]),
    .clk1(core_clock),
    .select(test),
    .clk_out(link_div_clock[1])
  );

  // resets
  logic core_hard_rst_n;
  logic core_rst_n;
  logic ttc_rst_n;
  logic ring_hard_rst_n;
  logic ring_rst_n;
  logic core_drain;
  logic core_busy;
  logic ttc_busy;
  logic ttc_reset_seen;
  logic sram_allow;
  logic core_reset_start;
  logic ttc_reset_start;
  logic ring_reset_start;

  gb_reset_ctrl u_reset_ctrl (
    .core_clk(core_clock),
    .ttc_clock(ttc_clock),
    .ring_clock(ring_clock),
    .rst_n(reset_n),
    .test_mode(test),
    .core_reset_start(core_reset_start),
    .ttc_reset_start(ttc_reset_start),
    .ring_reset_start(ring_reset_start),
    .core_hard_rst_n(core_hard_rst_n),
    .core_rst_n(core_rst_n),
    .ttc_rst_n(ttc_rst_n),
    .ring_hard_rst_n(ring_hard_rst_n),
    .ring_rst_n(ring_rst_n),
    .core_drain(core_drain),
    .core_busy(core_busy),
    .ttc_busy(ttc_busy),
    .ttc_reset_seen(ttc_reset_seen),
    .sram_allow(sram_allow)
  );

  // ttc capture, timer and monitor
  // phase copies: schedule, four link groups, two link clock dividers
  localparam int PHASE_SCHEDULE = 0;
  localparam int PHASE_LINKS = 1;
  localparam int PHASE_DIVIDERS = 5;
  logic [1:0] phase;
  logic [1:0] phase_copy [7];
  logic locked;
  logic strobe;
  logic lock_request;
  logic copy_select;
  logic rise_arrival;
  logic fall_arrival;
  logic [15:0] word;
  logic word_valid;
  logic word_ready;
  logic distance_error;

  gb_ttc_capture u_capture (
    .ttc_clock(ttc_clock),
    .ttc_rst_n(ttc_rst_n),
    .ttc_data(ttc_word),
    .core_clk(core_clock),
    .core_hard_rst_n(core_hard_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_enable),
    .strobe(strobe),
    .copy_select(copy_select),
    .ttc_reset_seen(ttc_reset_seen),
    /* verilator lint_off PINCONNECTEMPTY */
    .rise_pointer(),
    .fall_pointer(),
    /* verilator lint_on PINCONNECTEMPTY */
    .rise_arrival(rise_arrival),
    .fall_arrival(fall_arrival),
    .word(word),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .distance_error(distance_error)
  );

  gb_crossing_timer #(
    .COPIES(7)
  ) u_timer (
    .core_clk(core_clock),
    .core_hard_rst_n(core_hard_rst_n),
    .lock_request(lock_request),
    .copy_select(copy_select),
    .rise_arrival(rise_arrival),
    .fall_arrival(fall_arrival),
    .phase(phase),
    .phase_copy(phase_copy),
    .locked(locked),
    /* verilator lint_off PINCONNECTEMPTY */
    .lock_event(),
    /* verilator lint_on PINCONNECTEMPTY */
    .strobe(strobe)
  );

  logic rise_change;
  logic fall_change;
  logic latency_error;
  logic arrival_error;
  logic other_change;
  logic in_step;
  logic [1:0] rise_phase;
  logic [1:0] fall_phase;
  logic [1:0] recorded_selected;
  logic [1:0] recorded_other;
  logic recorded;

  gb_latency_monitor u_monitor (
    .core_clk(core_clock),
    .core_hard_rst_n(core_hard_rst_n),
    .phase(phase),
    .locked(locked),
    .copy_select(copy_select),
    .rise_arrival(rise_arrival),
    .fall_arrival(fall_arrival),
    .distance_error(distance_error),
    .rise_change(rise_change),
    .fall_change(fall_change),
    .latency_error(latency_error),
    .arrival_error(arrival_error),
    .other_change(other_change),
    .in_step(in_step),
    .rise_phase(rise_phase),
    .fall_phase(fall_phase),
    .recorded_selected(recorded_selected),
    .recorded_other(recorded_other),
    .recorded(recorded)
  );

  // decode and bunch counter
  logic l1a;
  logic bc0;
  logic ocr;
  logic resync;
  logic calreq;
  logic cmd_valid;
  logic [7:0] cmd;
  logic decoded;
  logic parity_error;
  logic [23:0] event_count;

  gb_ttc_decode u_decode (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .scan_en(scan_enable),
    .word(word),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .core_drain(core_drain),
    .l1a(l1a),
    .bc0(bc0),
    /* verilator lint_off PINCONNECTEMPTY */
    .ecr(),
    /* verilator lint_on PINCONNECTEMPTY */
    .ocr(ocr),
    .resync(resync),
    .calreq(calreq),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .decoded(decoded),
    .parity_error(parity_error),
    .event_count(event_count)
  );

  logic [11:0] bc0_offset;
  logic offset_write;
  logic [11:0] bunch;
  logic aligned;
  logic bc0_seen;
  logic mismatch;
  logic [31:0] orbit;

  gb_bunch_counter u_bunch (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .scan_en(scan_enable),
    .decoded(decoded),
    .bc0(bc0),
    .ocr(ocr),
    .bc0_offset(bc0_offset),
    .offset_write(offset_write),
    .bunch(bunch),
    .aligned(aligned),
    .bc0_seen(bc0_seen),
    .mismatch(mismatch),
    .orbit(orbit)
  );

  // orbit schedule
  logic sched_enable;
  logic sched_running;
  logic sched_start;
  logic sched_cancel;
  logic sched_write;
  logic [13:0] sched_index;
  logic [15:0] sched_wdata;
  logic [15:0] sched_mask;
  logic sched_done;
  logic [15:0] sched_rdata;
  logic [63:0] codes;

  gb_schedule u_schedule (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .scan_en(scan_enable),
    .sram_allow(sram_allow),
    .phase(phase_copy[PHASE_SCHEDULE]),
    .sched_enable(sched_enable),
    .bc0_seen(bc0_seen),
    .core_drain(core_drain),
    .bunch(bunch),
    .ring_start(sched_start),
    .ring_cancel(sched_cancel),
    .ring_write(sched_write),
    .ring_index(sched_index),
    .ring_wdata(sched_wdata),
    .ring_mask(sched_mask),
    .ring_done(sched_done),
    .ring_rdata(sched_rdata),
    .running(sched_running),
    .codes(codes)
  );

  // register file and ring
  logic request;
  logic request_write;
  logic [14:0] request_address;
  logic [15:0] request_data;
  logic acknowledge;
  logic [15:0] response_data;
  logic [1:0] response_status;
  logic ring_parity_error;
  logic ready;
  logic error_summary;
  logic [15:0] cfg_sel;
  logic cfg_we;
  logic [4:0] cfg_addr;
  logic [7:0] cfg_wdata;
  logic [15:0][7:0] cfg_rdata;
  logic [15:0] link_overflow;
  logic l1a_mask_write;
  logic [15:0] l1a_mask;

  gb_register_file u_regs (
    .core_clk(core_clock),
    .core_hard_rst_n(core_hard_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_enable),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_status(response_status),
    .ring_parity_error(ring_parity_error),
    .core_busy(core_busy),
    .ttc_busy(ttc_busy),
    .core_reset_start(core_reset_start),
    .ttc_reset_start(ttc_reset_start),
    .copy_select(copy_select),
    .lock_request(lock_request),
    .locked(locked),
    .rise_change(rise_change),
    .fall_change(fall_change),
    .latency_error(latency_error),
    .arrival_error(arrival_error),
    .other_change(other_change),
    .in_step(in_step),
    .rise_phase(rise_phase),
    .fall_phase(fall_phase),
    .recorded_selected(recorded_selected),
    .recorded_other(recorded_other),
    .recorded(recorded),
    .distance_error(distance_error),
    .parity_error(parity_error),
    .event_count(event_count),
    .bunch(bunch),
    .orbit(orbit),
    .aligned(aligned),
    .mismatch(mismatch),
    .bc0_offset(bc0_offset),
    .offset_write(offset_write),
    .sched_enable(sched_enable),
    .sched_running(sched_running),
    .sched_start(sched_start),
    .sched_cancel(sched_cancel),
    .sched_write(sched_write),
    .sched_index(sched_index),
    .sched_wdata(sched_wdata),
    .sched_mask(sched_mask),
    .sched_done(sched_done),
    .sched_rdata(sched_rdata),
    .cfg_sel(cfg_sel),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .link_overflow(link_overflow),
    .l1a_mask_write(l1a_mask_write),
    .l1a_mask(l1a_mask),
    .ready(ready),
    .error_summary(error_summary)
  );

  gb_ring_slave u_ring (
    .ring_clock(ring_clock),
    .ring_rst_n(ring_rst_n),
    .ring_hard_rst_n(ring_hard_rst_n),
    .ring_in(ring_input),
    .ring_out(ring_output),
    .status(status_pin),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_status(response_status),
    .ring_reset_start(ring_reset_start),
    .parity_error(ring_parity_error),
    .ready(ready),
    .error_summary(error_summary)
  );

  // links
  logic [15:0] align_a;
  logic [15:0] align_b;
  logic [15:0] scan_out;

  for (genvar n = 0; n < 16; n++) begin : g_link
    logic xing_start;
    logic bc_l1a;
    logic bc_valid;
    logic [7:0] bc_cmd;
    logic bc_calreq;
    logic bc_resync;
    logic [3:0] sch_code;
    logic lnk_a;
    logic lnk_b;

    // the mask bit takes its data from sched_wdata, which carries the data of every ring write, since a net of
    // its own would rename the access registers in synthesis
    gb_link_stage u_stage (
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .scan_en(scan_enable),
      .phase(phase_copy[PHASE_LINKS + n / 4]),
      .l1a(l1a),
      .l1a_mask_write(l1a_mask_write),
      .l1a_mask_data(sched_wdata[n]),
      .cmd_valid(cmd_valid),
      .cmd(cmd),
      .calreq(calreq),
      .resync(resync),
      .code(codes[4 * n +: 4]),
      .xing_start(xing_start),
      .bc_l1a(bc_l1a),
      .bc_valid(bc_valid),
      .bc_cmd(bc_cmd),
      .bc_calreq(bc_calreq),
      .bc_resync(bc_resync),
      .sch_code(sch_code),
      .l1a_mask(l1a_mask[n]),
      .lnk_a(lnk_a),
      .lnk_b(lnk_b),
      .align_a(align_a[n]),
      .align_b(align_b[n])
    );

    link_framer u_framer (
      .core_clk(core_clock),
      .core_rst_n(core_rst_n),
      .xing_start(xing_start),
      .bc_l1a(bc_l1a),
      .bc_valid(bc_valid),
      .bc_cmd(bc_cmd),
      .bc_calreq(bc_calreq),
      .bc_resync(bc_resync),
      .sch_code(sch_code),
      .cfg_sel(cfg_sel[n]),
      .cfg_we(cfg_we),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata[n]),
      .lnk_a(lnk_a),
      .lnk_b(lnk_b),
      .sts_overflow(link_overflow[n]),
      .scan_en(scan_enable),
      .scan_in(ttc_word[n]),
      .scan_out(scan_out[n])
    );
  end

  // link clocks and output stage
  gb_clock_div3 u_div0 (
    .core_clk(core_clock),
    .rst_n(core_hard_rst_n),
    .phase(phase_copy[PHASE_DIVIDERS]),
    .div_clk(divided_clock[0])
  );

  gb_clock_div3 u_div1 (
    .core_clk(core_clock),
    .rst_n(core_hard_rst_n),
    .phase(phase_copy[PHASE_DIVIDERS + 1]),
    .div_clk(divided_clock[1])
  );

  // The output stage's reset is released on its own divided clock, because that tree runs about 2 ns behind
  // the core_clk tree of the core reset synchronizer and the removal check would span both.
  logic [1:0] link_rst_n;

  for (genvar group = 0; group < 2; group++) begin : g_link_reset
    gb_reset_sync u_sync (
      .clk(link_div_clock[group]),
      .rst_in_n(core_hard_rst_n),
      .test_mode(test),
      .rst_out_n(link_rst_n[group])
    );
  end

  gb_link_out u_out0 (
    .link_div_clk(link_div_clock[0]),
    .rst_n(link_rst_n[0]),
    .test_mode(test),
    .symbol_a(align_a[7:0]),
    .symbol_b(align_b[7:0]),
    .scan_data(scan_out[7:0]),
    .link_data(link_pin[7:0]),
    .link_clk(link_clock_pin[0])
  );

  gb_link_out u_out1 (
    .link_div_clk(link_div_clock[1]),
    .rst_n(link_rst_n[1]),
    .test_mode(test),
    .symbol_a(align_a[15:8]),
    .symbol_b(align_b[15:8]),
    .scan_data(scan_out[15:8]),
    .link_data(link_pin[15:8]),
    .link_clk(link_clock_pin[1])
  );

endmodule
