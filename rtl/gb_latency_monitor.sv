module gb_latency_monitor (
  input  logic       core_clk,
  input  logic       core_hard_rst_n,
  input  logic [1:0] phase,
  input  logic       locked,
  input  logic       copy_select,
  input  logic       rise_arrival,
  input  logic       fall_arrival,
  input  logic       distance_error,
  output logic       rise_change,
  output logic       fall_change,
  output logic       latency_error,
  output logic       arrival_error,
  output logic       other_change,
  output logic       in_step,
  output logic [1:0] rise_phase,
  output logic [1:0] fall_phase,
  output logic [1:0] recorded_selected,
  output logic [1:0] recorded_other,
  output logic       recorded
);

  localparam logic [1:0] NO_ARRIVAL = 2'd3;

  logic crossing_start;
  logic crossing_end;

  assign crossing_start = phase == 2'd0;
  assign crossing_end = phase == 2'd2;

  // first arrival of each copy in the crossing
  logic [1:0] rise_pending;
  logic [1:0] fall_pending;
  logic distance_pending;
  logic [1:0] rise_so_far;
  logic [1:0] fall_so_far;
  logic [1:0] rise_noted;
  logic [1:0] fall_noted;
  logic distance_noted;

  assign rise_so_far = crossing_start ? NO_ARRIVAL : rise_pending;
  assign fall_so_far = crossing_start ? NO_ARRIVAL : fall_pending;
  assign rise_noted = (rise_so_far == NO_ARRIVAL && rise_arrival) ? phase : rise_so_far;
  assign fall_noted = (fall_so_far == NO_ARRIVAL && fall_arrival) ? phase : fall_so_far;
  assign distance_noted = (distance_pending & ~crossing_start) | distance_error;

  logic [1:0] selected_noted;
  logic [1:0] other_noted;

  assign selected_noted = copy_select ? fall_noted : rise_noted;
  assign other_noted = copy_select ? rise_noted : fall_noted;

  // crossing end decisions
  logic rise_started;
  logic fall_started;
  logic whole;
  logic checking;
  logic recording;
  logic selected_differs;

  assign checking = crossing_end & recorded;
  assign recording = crossing_end & whole & ~recorded;
  assign selected_differs = selected_noted != recorded_selected;

  always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      rise_pending <= NO_ARRIVAL;
      fall_pending <= NO_ARRIVAL;
      distance_pending <= 1'b0;
      rise_started <= 1'b0;
      fall_started <= 1'b0;
      whole <= 1'b0;
      rise_phase <= NO_ARRIVAL;
      fall_phase <= NO_ARRIVAL;
      rise_change <= 1'b0;
      fall_change <= 1'b0;
      latency_error <= 1'b0;
      arrival_error <= 1'b0;
      other_change <= 1'b0;
      in_step <= 1'b0;
      recorded <= 1'b0;
      recorded_selected <= NO_ARRIVAL;
      recorded_other <= NO_ARRIVAL;
    end else begin
      rise_pending <= rise_noted;
      fall_pending <= fall_noted;
      distance_pending <= distance_noted;

      if (crossing_start) begin
        whole <= locked;
      end

      // the ttc domain leaves reset a few crossings after the core, so each copy is compared only after it first arrived
      rise_change <= crossing_end & ~locked & rise_started & (rise_noted != rise_phase);
      fall_change <= crossing_end & ~locked & fall_started & (fall_noted != fall_phase);
      latency_error <= checking & (selected_differs | distance_noted);
      arrival_error <= checking & selected_differs;
      other_change <= checking & (other_noted != recorded_other);

      if (crossing_end) begin
        rise_phase <= rise_noted;
        fall_phase <= fall_noted;
        rise_started <= rise_started | (rise_noted != NO_ARRIVAL);
        fall_started <= fall_started | (fall_noted != NO_ARRIVAL);
      end

      if (recording) begin
        recorded <= 1'b1;
        recorded_selected <= selected_noted;
        recorded_other <= other_noted;
        in_step <= ~distance_noted;
      end else if (checking) begin
        in_step <= ~(selected_differs | distance_noted);
      end
    end
  end

endmodule
