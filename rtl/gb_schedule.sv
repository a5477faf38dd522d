module gb_schedule (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        sram_allow,
  input  logic [1:0]  phase,
  input  logic        sched_enable,
  input  logic        bc0_seen,
  input  logic        core_drain,
  input  logic [11:0] bunch,
  input  logic        ring_start,
  input  logic        ring_cancel,
  input  logic        ring_write,
  input  logic [13:0] ring_index,
  input  logic [15:0] ring_wdata,
  input  logic [15:0] ring_mask,
  output logic        ring_done,
  output logic [15:0] ring_rdata,
  output logic        running,
  output logic [63:0] codes
);

  localparam logic [12:0] BUNCHES = 13'd3564;
  localparam logic [12:0] LOOKAHEAD = 13'd3;

  logic phase0;
  logic phase1;
  logic phase2;

  assign phase0 = phase == 2'd0;
  assign phase1 = phase == 2'd1;
  assign phase2 = phase == 2'd2;
  assign running = sched_enable & bc0_seen;

  // slot of the read set up in phase 2
  logic [12:0] ahead;
  logic [11:0] slot;

  assign ahead = {1'b0, bunch} + LOOKAHEAD;
  assign slot = (ahead >= BUNCHES) ? 12'(ahead - BUNCHES) : ahead[11:0];

  // schedule read of this crossing, issued at the end of phase 0
  logic schedule_setup;
  logic schedule_issue;
  logic [2:0] schedule_bank;

  assign schedule_setup = phase2 & running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      schedule_issue <= 1'b0;
      schedule_bank <= '0;
    end else if (phase2) begin
      schedule_issue <= schedule_setup;
      schedule_bank <= slot[2:0];
    end
  end

  // ring access
  logic [2:0] ring_bank;
  logic [8:0] ring_row;
  logic [1:0] ring_quarter;
  logic ring_pending;
  logic ring_wanted;
  logic ring_read_setup;
  logic ring_write_setup;
  logic ring_writing;
  logic ring_reading;
  logic ring_capture;

  assign ring_quarter = ring_index[1:0];
  assign ring_bank = ring_index[4:2];
  assign ring_row = ring_index[13:5];
  assign ring_wanted = (ring_start | ring_pending) & ~ring_writing & ~ring_reading & ~ring_cancel;

  // reads only go out at the end of phase 1 and never to the bank that the schedule reads at the end of phase 0
  assign ring_read_setup = ring_wanted & ~ring_write & phase0 & ~(schedule_issue & (schedule_bank == ring_bank));
  assign ring_write_setup = ring_wanted & ring_write & (phase0 | phase1);
  assign ring_capture = ring_reading & phase0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_pending <= 1'b0;
      ring_writing <= 1'b0;
      ring_reading <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      ring_pending <= ring_wanted & ~ring_read_setup & ~ring_write_setup;
      ring_writing <= ring_write_setup;
      ring_done <= ring_writing | ring_capture;

      if (ring_read_setup) begin
        ring_reading <= 1'b1;
      end else if (ring_capture) begin
        ring_reading <= 1'b0;
      end
    end
  end

  // banks
  logic [7:0] bank_read;
  logic [7:0] bank_write;
  logic [7:0] read_issued;
  logic [8:0] row;
  logic [63:0] bank_data [8];

  assign row = phase2 ? slot[11:3] : ring_row;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    assign bank_read[k] = (schedule_setup & (slot[2:0] == 3'(k))) | (ring_read_setup & (ring_bank == 3'(k)));
    assign bank_write[k] = ring_write_setup & (ring_bank == 3'(k));

    gb_sram_bank u_bank (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .sram_allow(sram_allow),
      .read(bank_read[k]),
      .write(bank_write[k]),
      .row(row),
      .quarter(ring_quarter),
      .write_data(ring_wdata),
      .write_mask(ring_mask),
      .read_data(bank_data[k]),
      .read_issued(read_issued[k])
    );
  end

  // read multiplexer
  // one multiplexer serves both captures: it selects the schedule bank from the end of
  // phase 0 to the capture at the end of phase 2, then the ring bank until the end of phase 0
  logic [2:0] read_select;
  logic [63:0] selected;
  logic schedule_fired;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_select <= '0;
      schedule_fired <= 1'b0;
    end else begin
      if (phase0) begin
        read_select <= schedule_bank;
        schedule_fired <= |read_issued;
      end else if (phase2) begin
        read_select <= ring_bank;
      end
    end
  end

  // The first stage selects within each facing pair and is placed in the pair's pin channel, so each
  // channel carries 64 read nets to the second stage instead of 128.
  logic [63:0] pair_data [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    (* keep *)
    logic [63:0] data;

    assign data = read_select[0] ? bank_data[2 * pair + 1] : bank_data[2 * pair];
    assign pair_data[pair] = data;
  end

  assign selected = pair_data[read_select[2:1]];

  // schedule read register
  logic schedule_clock;
  logic [63:0] schedule_data;
  logic schedule_valid;

  gb_clock_gate u_schedule_gate (
    .clk(core_clk),
    .enable(phase2 & schedule_fired),
    .test_enable(scan_en),
    .gclk(schedule_clock)
  );

  always_ff @(posedge schedule_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      schedule_data <= '0;
    end else begin
      schedule_data <= selected;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      schedule_valid <= 1'b0;
    end else if (phase2) begin
      schedule_valid <= schedule_fired;
    end
  end

  assign codes = (schedule_valid & ~core_drain) ? schedule_data : 64'd0;

  // ring read register
  logic ring_clock;

  gb_clock_gate u_ring_gate (
    .clk(core_clk),
    .enable(ring_capture),
    .test_enable(scan_en),
    .gclk(ring_clock)
  );

  always_ff @(posedge ring_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_rdata <= '0;
    end else begin
      ring_rdata <= selected[16 * ring_quarter +: 16];
    end
  end

  // multicycle read checks
  logic [7:0] read_before;
  logic [7:0] read_two_before;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_before <= '0;
      read_two_before <= '0;
    end else begin
      read_before <= read_issued;
      read_two_before <= read_before;

      // a read on the edge after another read of the same bank changes its output before the capture
      assert ((read_issued & read_before) == 8'd0);

      if (phase2 && schedule_fired) begin
        assert (read_two_before[read_select] && !read_before[read_select]);
      end
      if (ring_capture) begin
        assert (read_two_before[read_select] && !read_before[read_select]);
      end
    end
  end

endmodule
