module gb_register_file (
  input  logic             core_clk,
  input  logic             core_hard_rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             request,
  input  logic             request_write,
  input  logic [14:0]      request_address,
  input  logic [15:0]      request_data,
  output logic             acknowledge,
  output logic [15:0]      response_data,
  output logic [1:0]       response_status,
  input  logic             ring_parity_error,

  input  logic             core_busy,
  input  logic             ttc_busy,
  output logic             core_reset_start,
  output logic             ttc_reset_start,

  output logic             copy_select,
  output logic             lock_request,
  input  logic             locked,
  input  logic             rise_change,
  input  logic             fall_change,
  input  logic             latency_error,
  input  logic             arrival_error,
  input  logic             other_change,
  input  logic             in_step,
  input  logic [1:0]       rise_phase,
  input  logic [1:0]       fall_phase,
  input  logic [1:0]       recorded_selected,
  input  logic [1:0]       recorded_other,
  input  logic             recorded,
  input  logic             distance_error,

  input  logic             parity_error,
  input  logic [23:0]      event_count,
  input  logic [11:0]      bunch,
  input  logic [31:0]      orbit,
  input  logic             aligned,
  input  logic             mismatch,
  output logic [11:0]      bc0_offset,
  output logic             offset_write,

  output logic             sched_enable,
  input  logic             sched_running,
  output logic             sched_start,
  output logic             sched_cancel,
  output logic             sched_write,
  output logic [13:0]      sched_index,
  output logic [15:0]      sched_wdata,
  output logic [15:0]      sched_mask,
  input  logic             sched_done,
  input  logic [15:0]      sched_rdata,

  output logic [15:0]      cfg_sel,
  output logic             cfg_we,
  output logic [4:0]       cfg_addr,
  output logic [7:0]       cfg_wdata,
  input  logic [15:0][7:0] cfg_rdata,
  input  logic [15:0]      link_overflow,

  output logic             l1a_mask_write,
  input  logic [15:0]      l1a_mask,

  output logic             ready,
  output logic             error_summary
);

  localparam logic [11:0] PART_NUMBER = 12'h47B;
  localparam logic [3:0] REVISION = 4'd5;
  localparam logic [11:0] LAST_BUNCH = 12'd3563;

  // the read distance is fixed by the buffer, and is recorded with the phases
  localparam logic [2:0] READ_DISTANCE = 3'd1;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd2;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd3;

  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_CONTROL = 5'h01;
  localparam logic [4:0] ADDRESS_STATUS = 5'h02;
  localparam logic [4:0] ADDRESS_ERROR = 5'h03;
  localparam logic [4:0] ADDRESS_LOCK = 5'h04;
  localparam logic [4:0] ADDRESS_ARRIVAL = 5'h05;
  localparam logic [4:0] ADDRESS_RISE_CHANGES = 5'h06;
  localparam logic [4:0] ADDRESS_FALL_CHANGES = 5'h07;
  localparam logic [4:0] ADDRESS_LATENCY_ERRORS = 5'h08;
  localparam logic [4:0] ADDRESS_OTHER_CHANGES = 5'h09;
  localparam logic [4:0] ADDRESS_PARITY_ERRORS = 5'h0A;
  localparam logic [4:0] ADDRESS_IDLE_WORDS = 5'h0B;
  localparam logic [4:0] ADDRESS_BC0_OFFSET = 5'h0C;
  localparam logic [4:0] ADDRESS_BC0_MISMATCHES = 5'h0D;
  localparam logic [4:0] ADDRESS_BUNCH = 5'h0E;
  localparam logic [4:0] ADDRESS_ORBIT_LOW = 5'h0F;
  localparam logic [4:0] ADDRESS_ORBIT_HIGH = 5'h10;
  localparam logic [4:0] ADDRESS_EVENT_LOW = 5'h11;
  localparam logic [4:0] ADDRESS_EVENT_HIGH = 5'h12;
  localparam logic [4:0] ADDRESS_OVERFLOW = 5'h13;
  localparam logic [4:0] ADDRESS_SCHED_MASK = 5'h14;
  localparam logic [4:0] ADDRESS_L1A_MASK = 5'h15;

  // handshake from the ring
  logic request_seen;
  logic parity_flag;

  gb_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_hard_rst_n),
    .d(request),
    .q(request_seen)
  );

  gb_sync u_parity_sync (
    .clk(core_clk),
    .rst_n(core_hard_rst_n),
    .d(ring_parity_error),
    .q(parity_flag)
  );

  // access registers, loaded once the request is seen
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_EXECUTE,
    STEP_LINK,
    STEP_SCHEDULE,
    STEP_RESPOND
  } step_t;

  step_t step;
  logic access_write;
  logic [14:0] access_address;
  logic [15:0] access_data;
  logic access_clock;

  gb_clock_gate u_access_gate (
    .clk(core_clk),
    .enable(step == STEP_IDLE && request_seen),
    .test_enable(scan_en),
    .gclk(access_clock)
  );

  always_ff @(posedge access_clock or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // address decode
  logic [4:0] register_index;
  logic target_register;
  logic target_link;
  logic target_schedule;
  logic target_core;
  logic mapped;

  assign register_index = access_address[4:0];
  assign target_register = (access_address[14:5] == 10'd0) && (register_index <= ADDRESS_L1A_MASK);
  assign target_link = access_address[14:9] == 6'b000010;
  assign target_schedule = access_address[14];
  assign target_core = target_link | target_schedule | (target_register & (register_index >= ADDRESS_PARITY_ERRORS));
  assign mapped = target_register | target_link | target_schedule;

  logic executing;
  logic blocked;
  logic register_write;

  assign executing = step == STEP_EXECUTE;
  assign blocked = target_core & core_busy;
  assign register_write = executing & mapped & ~blocked & target_register & access_write;

  logic [31:0] register_writes;

  assign register_writes = register_write ? (32'd1 << register_index) : 32'd0;

  // hard registers
  logic [4:0] error_bits;
  logic [4:0] error_events;

  assign error_events = {|link_overflow, mismatch, arrival_error, distance_error, parity_error};

  always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      sched_enable <= 1'b0;
      core_reset_start <= 1'b0;
      ttc_reset_start <= 1'b0;
      copy_select <= 1'b0;
      lock_request <= 1'b0;
      error_bits <= '0;
      ready <= 1'b0;
      error_summary <= 1'b0;
    end else begin
      core_reset_start <= register_writes[ADDRESS_CONTROL] & access_data[1];
      ttc_reset_start <= register_writes[ADDRESS_CONTROL] & access_data[2];
      lock_request <= register_writes[ADDRESS_LOCK] & access_data[1] & ~locked;

      if (register_writes[ADDRESS_CONTROL]) begin
        sched_enable <= access_data[0];
      end
      if (register_writes[ADDRESS_LOCK] && !locked) begin
        copy_select <= access_data[0];
      end

      // an event in the cycle of the clearing write stays set
      if (register_writes[ADDRESS_ERROR]) begin
        error_bits <= (error_bits & ~access_data[4:0]) | error_events;
      end else begin
        error_bits <= error_bits | error_events;
      end

      ready <= ~core_busy & ~ttc_busy & locked & aligned & in_step;
      error_summary <= |error_bits | parity_flag;
    end
  end

  // counters: saturate, and any write clears them
  logic [3:0] hard_events;
  logic [3:0] hard_clears;
  logic [15:0] hard_counts [4];

  assign hard_events = {other_change, latency_error, fall_change, rise_change};
  assign hard_clears = {register_writes[ADDRESS_OTHER_CHANGES], register_writes[ADDRESS_LATENCY_ERRORS], register_writes[ADDRESS_FALL_CHANGES], register_writes[ADDRESS_RISE_CHANGES]};

  for (genvar index = 0; index < 4; index++) begin : g_hard_counter
    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
      if (!core_hard_rst_n) begin
        hard_counts[index] <= '0;
      end else if (hard_clears[index]) begin
        hard_counts[index] <= 16'(hard_events[index]);
      end else if (hard_events[index] && hard_counts[index] != 16'hFFFF) begin
        hard_counts[index] <= hard_counts[index] + 16'd1;
      end
    end
  end

  logic [2:0] core_events;
  logic [2:0] core_clears;
  logic [15:0] core_counts [3];

  assign core_events = {mismatch, distance_error, parity_error};
  assign core_clears = {register_writes[ADDRESS_BC0_MISMATCHES], register_writes[ADDRESS_IDLE_WORDS], register_writes[ADDRESS_PARITY_ERRORS]};

  for (genvar index = 0; index < 3; index++) begin : g_core_counter
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        core_counts[index] <= '0;
      end else if (core_clears[index]) begin
        core_counts[index] <= 16'(core_events[index]);
      end else if (core_events[index] && core_counts[index] != 16'hFFFF) begin
        core_counts[index] <= core_counts[index] + 16'd1;
      end
    end
  end

  // core registers
  logic [15:0] overflow_bits;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bc0_offset <= '0;
      offset_write <= 1'b0;
      overflow_bits <= '0;
      sched_mask <= 16'hFFFF;
    end else begin
      offset_write <= register_writes[ADDRESS_BC0_OFFSET] & (access_data[11:0] <= LAST_BUNCH);

      if (register_writes[ADDRESS_BC0_OFFSET] && access_data[11:0] <= LAST_BUNCH) begin
        bc0_offset <= access_data[11:0];
      end
      if (register_writes[ADDRESS_OVERFLOW]) begin
        overflow_bits <= (overflow_bits & ~access_data) | link_overflow;
      end else begin
        overflow_bits <= overflow_bits | link_overflow;
      end
      if (register_writes[ADDRESS_SCHED_MASK]) begin
        sched_mask <= access_data;
      end
    end
  end

  // register reads
  logic [3:0] revision;
  logic [15:0] read_value;

  gb_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  always_comb begin
    case (register_index)
      ADDRESS_ID: read_value = {PART_NUMBER, revision};
      ADDRESS_CONTROL: read_value = {13'd0, ttc_busy, core_busy, sched_enable};
      ADDRESS_STATUS: read_value = {8'd0, error_summary, sched_running, ttc_busy, core_busy, in_step, aligned, locked, ready};
      ADDRESS_ERROR: read_value = {10'd0, parity_flag, error_bits};
      ADDRESS_LOCK: read_value = {14'd0, locked, copy_select};
      ADDRESS_ARRIVAL: read_value = {4'd0, recorded ? READ_DISTANCE : 3'd0, recorded, recorded_other, recorded_selected, fall_phase, rise_phase};
      ADDRESS_RISE_CHANGES: read_value = hard_counts[0];
      ADDRESS_FALL_CHANGES: read_value = hard_counts[1];
      ADDRESS_LATENCY_ERRORS: read_value = hard_counts[2];
      ADDRESS_OTHER_CHANGES: read_value = hard_counts[3];
      ADDRESS_PARITY_ERRORS: read_value = core_counts[0];
      ADDRESS_IDLE_WORDS: read_value = core_counts[1];
      ADDRESS_BC0_OFFSET: read_value = {4'd0, bc0_offset};
      ADDRESS_BC0_MISMATCHES: read_value = core_counts[2];
      ADDRESS_BUNCH: read_value = {4'd0, bunch};
      ADDRESS_ORBIT_LOW: read_value = orbit[15:0];
      ADDRESS_ORBIT_HIGH: read_value = orbit[31:16];
      ADDRESS_EVENT_LOW: read_value = event_count[15:0];
      ADDRESS_EVENT_HIGH: read_value = {8'd0, event_count[23:16]};
      ADDRESS_OVERFLOW: read_value = overflow_bits;
      ADDRESS_SCHED_MASK: read_value = sched_mask;
      ADDRESS_L1A_MASK: read_value = l1a_mask;
      default: read_value = 16'd0;
    endcase
  end

  // link and schedule windows
  logic [3:0] link_index;
  logic [1:0] link_wait;

  assign link_index = access_address[8:5];
  assign cfg_we = access_write;
  assign cfg_addr = access_address[4:0];
  assign cfg_wdata = access_data[7:0];
  assign sched_write = access_write;
  assign sched_cancel = (step == STEP_SCHEDULE) & ~request_seen;
  assign sched_index = access_address[13:0];
  assign sched_wdata = access_data;

  // l1a mask, one bit in each link stage
  assign l1a_mask_write = register_writes[ADDRESS_L1A_MASK];

  // access sequence
  always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      step <= STEP_IDLE;
      acknowledge <= 1'b0;
      response_data <= '0;
      response_status <= STATUS_DONE;
      cfg_sel <= '0;
      sched_start <= 1'b0;
      link_wait <= '0;
    end else begin
      cfg_sel <= '0;
      sched_start <= 1'b0;

      case (step)
        STEP_IDLE: begin
          if (request_seen) begin
            step <= STEP_EXECUTE;
          end
        end
        STEP_EXECUTE: begin
          if (!mapped) begin
            response_data <= '0;
            response_status <= STATUS_UNMAPPED;
            acknowledge <= 1'b1;
            step <= STEP_RESPOND;
          end else if (blocked) begin
            response_data <= '0;
            response_status <= STATUS_IN_RESET;
            acknowledge <= 1'b1;
            step <= STEP_RESPOND;
          end else if (target_link) begin
            cfg_sel[link_index] <= 1'b1;
            link_wait <= '0;
            step <= STEP_LINK;
          end else if (target_schedule) begin
            sched_start <= 1'b1;
            step <= STEP_SCHEDULE;
          end else begin
            response_data <= access_write ? 16'd0 : read_value;
            response_status <= STATUS_DONE;
            acknowledge <= 1'b1;
            step <= STEP_RESPOND;
          end
        end

        // the framer holds its read value from the second cycle after the select
        STEP_LINK: begin
          link_wait <= link_wait + 2'd1;
          if (link_wait == 2'd2) begin
            response_data <= access_write ? 16'd0 : {8'd0, cfg_rdata[link_index]};
            response_status <= STATUS_DONE;
            acknowledge <= 1'b1;
            step <= STEP_RESPOND;
          end
        end
        // a read held past the gap has had its frame answered with status 3 once the request falls: drop it unanswered
        STEP_SCHEDULE: begin
          if (!request_seen) begin
            step <= STEP_IDLE;
          end else if (sched_done) begin
            response_data <= access_write ? 16'd0 : sched_rdata;
            response_status <= STATUS_DONE;
            acknowledge <= 1'b1;
            step <= STEP_RESPOND;
          end
        end
        STEP_RESPOND: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            step <= STEP_IDLE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

endmodule
