module gb_crossing_timer #(
  parameter int COPIES = 1
) (
  input  logic       core_clk,
  input  logic       core_hard_rst_n,
  input  logic       lock_request,
  input  logic       copy_select,
  input  logic       rise_arrival,
  input  logic       fall_arrival,
  output logic [1:0] phase,
  output logic [1:0] phase_copy [COPIES],
  output logic       locked,
  output logic       lock_event,
  output logic       strobe
);

  logic armed;
  logic selected_arrival;
  logic [1:0] phase_next;
  logic locked_next;

  assign selected_arrival = copy_select ? fall_arrival : rise_arrival;
  assign lock_event = armed & ~locked & selected_arrival;
  assign locked_next = locked | lock_event;

  // the arrival cycle becomes phase 0, so the next cycle is phase 1
  always_comb begin
    if (lock_event || phase == 2'd0) begin
      phase_next = 2'd1;
    end else if (phase == 2'd1) begin
      phase_next = 2'd2;
    end else begin
      phase_next = 2'd0;
    end
  end

  // kept as well: unkept, synthesis merges this register with one of the copies below, which then serves the
  // timer and that copy's region from one place
  (* keep *)
  always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      phase <= 2'd0;
      locked <= 1'b0;
      armed <= 1'b0;
      strobe <= 1'b0;
    end else begin
      phase <= phase_next;
      locked <= locked_next;
      armed <= armed | lock_request;
      strobe <= locked_next & (phase_next == 2'd0);

      // lock once per rst_n
      if (lock_event) begin
        assert (!locked);
      end
    end
  end

  // one copy per region, kept apart so that synthesis does not merge them into one register for the whole die
  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    (* keep *)
    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
      if (!core_hard_rst_n) begin
        phase_copy[index] <= 2'd0;
      end else begin
        phase_copy[index] <= phase_next;
      end
    end
  end

endmodule
