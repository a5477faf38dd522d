module link_framer #(
  parameter int COARSE_DEPTH = 64
) (
  input  logic       core_clk,
  input  logic       core_rst_n,

  input  logic       xing_start,

  input  logic       bc_l1a,
  input  logic       bc_valid,
  input  logic [7:0] bc_cmd,
  input  logic       bc_calreq,
  input  logic       bc_resync,

  input  logic [3:0] sch_code,

  input  logic       cfg_sel,
  input  logic       cfg_we,
  input  logic [4:0] cfg_addr,
  input  logic [7:0] cfg_wdata,
  output logic [7:0] cfg_rdata,

  output logic       lnk_a,
  output logic       lnk_b,

  output logic       sts_overflow,

  // scan insertion connects scan_in and replaces the tie-off on scan_out
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       scan_out
);

  localparam int DELAY_WIDTH = $clog2(COARSE_DEPTH + 1);

  assign scan_out = 1'b0;

  // input registers
  logic       phase1;
  logic       phase2;
  logic       phase0;
  logic       in_l1a;
  logic       in_valid;
  logic [7:0] in_cmd;
  logic       in_calreq;
  logic       in_resync;
  logic [3:0] in_code;
  logic       cfg_access;
  logic       cfg_write;
  logic [4:0] cfg_address;
  logic [7:0] cfg_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      phase0 <= 1'b0;
      in_l1a <= 1'b0;
      in_valid <= 1'b0;
      in_cmd <= 8'd0;
      in_calreq <= 1'b0;
      in_resync <= 1'b0;
      in_code <= 4'd0;
      cfg_access <= 1'b0;
      cfg_write <= 1'b0;
      cfg_address <= 5'd0;
      cfg_data <= 8'd0;
    end else begin
      phase1 <= xing_start;
      phase2 <= phase1;
      phase0 <= phase2;
      in_l1a <= bc_l1a;
      in_valid <= bc_valid;
      in_cmd <= bc_cmd;
      in_calreq <= bc_calreq;
      in_resync <= bc_resync;
      in_code <= sch_code;
      cfg_access <= cfg_sel;
      cfg_write <= cfg_sel & cfg_we;
      cfg_address <= cfg_addr;
      cfg_data <= cfg_wdata;
    end
  end

  // configuration writes
  logic                   link_enable;
  logic                   calibration_enable;
  logic [DELAY_WIDTH-1:0] delay;
  logic [7:0]             overflow_count;
  logic                   disabled;
  logic                   dropped;
  logic                   control_write;
  logic                   delay_write;
  logic                   count_write;
  logic [15:1]            table_write;

  assign control_write = cfg_write & (cfg_address == 5'd0);
  assign delay_write = cfg_write & (cfg_address == 5'd16) & disabled & (cfg_data <= 8'(COARSE_DEPTH));
  assign count_write = cfg_write & (cfg_address == 5'd17);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_enable <= 1'b1;
      calibration_enable <= 1'b0;
      delay <= '0;
      overflow_count <= 8'd0;
    end else begin
      if (control_write) begin
        link_enable <= cfg_data[0];
        calibration_enable <= cfg_data[1];
      end
      if (delay_write) begin
        delay <= cfg_data[DELAY_WIDTH-1:0];
      end

      // a write clears the counter, and a drop in the same cycle still counts
      if (count_write) begin
        overflow_count <= 8'(dropped);
      end else if (dropped && overflow_count != 8'hff) begin
        overflow_count <= overflow_count + 8'd1;
      end
    end
  end

  // command table
  logic [7:0] commands [16];

  assign commands[0] = 8'd0;

  for (genvar entry = 1; entry < 16; entry++) begin : g_command
    logic entry_clk;
    logic [7:0] command;

    assign table_write[entry] = cfg_write & (cfg_address == 5'(entry));

    gb_clock_gate u_gate (
      .clk(core_clk),
      .enable(table_write[entry]),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        command <= 8'd0;
      end else begin
        command <= cfg_data;
      end
    end

    assign commands[entry] = command;
  end

  // crossing state
  logic        active;
  logic        accept;
  logic        busy;
  logic        start;
  logic        queue_empty;
  logic [7:0]  head_command;
  logic [15:0] frame;
  logic [14:0] frame_bits;
  logic        symbol_a;
  logic        symbol_b;

  assign accept = active & ~in_resync;
  assign busy = |frame_bits;
  assign start = accept & ~busy & ~queue_empty;
  assign symbol_a = active & in_l1a;
  assign symbol_b = busy ? frame_bits[0] : ~start | frame[0];

  // the enable bit acts from the crossing after the write
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= 1'b1;
    end else if (phase0) begin
      active <= link_enable;
    end
  end

  // frame shifter
  logic frame_clk;

  gb_frame_encoder u_encoder (
    .command(head_command),
    .frame(frame)
  );

  gb_clock_gate u_frame_gate (
    .clk(core_clk),
    .enable(phase1 & (busy | start)),
    .test_enable(scan_en),
    .gclk(frame_clk)
  );

  // the stop bit keeps the register nonzero until the frame has been sent
  always_ff @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_bits <= 15'd0;
    end else if (start) begin
      frame_bits <= frame[15:1];
    end else begin
      frame_bits <= frame_bits >> 1;
    end
  end

  // calibration and scheduled commands
  logic       calibration_request;
  logic       schedule_request;
  logic       calibration_pending;
  logic       schedule_pending;
  logic [7:0] calibration_command;
  logic [7:0] schedule_command;
  logic       calibration_clk;
  logic       schedule_clk;

  assign calibration_request = phase1 & accept & in_calreq & calibration_enable;
  assign schedule_request = phase1 & accept & (in_code != 4'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      calibration_pending <= 1'b0;
      schedule_pending <= 1'b0;
    end else if (phase1) begin
      calibration_pending <= calibration_request;
      schedule_pending <= schedule_request;
    end
  end

  gb_clock_gate u_calibration_gate (
    .clk(core_clk),
    .enable(calibration_request),
    .test_enable(scan_en),
    .gclk(calibration_clk)
  );

  gb_clock_gate u_schedule_gate (
    .clk(core_clk),
    .enable(schedule_request),
    .test_enable(scan_en),
    .gclk(schedule_clk)
  );

  always_ff @(posedge calibration_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      calibration_command <= 8'd0;
    end else begin
      calibration_command <= commands[15];
    end
  end

  always_ff @(posedge schedule_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      schedule_command <= 8'd0;
    end else begin
      schedule_command <= commands[in_code];
    end
  end

  // queue
  // one push per cycle keeps the order broadcast, calibration, schedule
  logic       push;
  logic [7:0] push_command;

  assign push = (phase1 & accept & in_valid) | (phase2 & calibration_pending) | (phase0 & schedule_pending);

  always_comb begin
    if (phase1) begin
      push_command = in_cmd;
    end else if (phase2) begin
      push_command = calibration_command;
    end else begin
      push_command = schedule_command;
    end
  end

  gb_command_queue u_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(phase1 & ~accept),
    .push(push),
    .push_command(push_command),
    .pop(phase1 & start),
    .head_command(head_command),
    .empty(queue_empty),
    .dropped(dropped)
  );

  // coarse delay and symbol register
  logic delayed_a;
  logic delayed_b;
  logic line_idle;

  gb_coarse_delay #(
    .DEPTH(COARSE_DEPTH)
  ) u_delay (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .shift(phase1),
    .delay(delay),
    .in_a(symbol_a),
    .in_b(symbol_b),
    .out_a(delayed_a),
    .out_b(delayed_b),
    .idle(line_idle)
  );

  assign disabled = ~link_enable & ~active & ~busy & line_idle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lnk_a <= 1'b0;
      lnk_b <= 1'b1;
      sts_overflow <= 1'b0;
    end else begin
      if (phase1) begin
        lnk_a <= delayed_a;
        lnk_b <= delayed_b;
      end
      sts_overflow <= dropped;
    end
  end

  // configuration reads
  logic [7:0] read_value;

  always_comb begin
    if (cfg_address == 5'd0) begin
      read_value = {4'd0, busy, disabled, calibration_enable, link_enable};
    end else if (cfg_address[4] == 1'b0) begin
      read_value = commands[cfg_address[3:0]];
    end else if (cfg_address == 5'd16) begin
      read_value = 8'(delay);
    end else if (cfg_address == 5'd17) begin
      read_value = overflow_count;
    end else begin
      read_value = 8'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_rdata <= 8'd0;
    end else if (cfg_access) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
