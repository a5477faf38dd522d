module gb_ttc_capture (
  input  logic        ttc_clock,
  input  logic        ttc_rst_n,
  input  logic [15:0] ttc_data,
  input  logic        core_clk,
  input  logic        core_hard_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        strobe,
  input  logic        copy_select,
  input  logic        ttc_reset_seen,
  output logic [2:0]  rise_pointer,
  output logic [2:0]  fall_pointer,
  output logic        rise_arrival,
  output logic        fall_arrival,
  output logic [15:0] word,
  output logic        word_valid,
  output logic        word_ready,
  output logic        distance_error
);

  localparam logic [15:0] IDLE_WORD = 16'h8000;
  localparam logic [2:0] READ_DISTANCE = 3'd1;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // write pointer
  logic [2:0] write_pointer;

  always_ff @(posedge ttc_clock or negedge ttc_rst_n) begin
    if (!ttc_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= to_gray(from_gray(write_pointer) + 3'd1);
    end
  end

  // buffer entries at the pads
  logic [15:0] entry [8];

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic enable;
    logic entry_clock;
    logic [15:0] data;

    assign enable = write_pointer == to_gray(3'(index));

    gb_clock_gate u_gate (
      .clk(ttc_clock),
      .enable(enable),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge ttc_rst_n) begin
      if (!ttc_rst_n) begin
        data <= '0;
      end else begin
        data <= ttc_data;
      end
    end

    assign entry[index] = data;
  end

  // pointer synchronizers
  logic [2:0] rise_gray;
  logic [2:0] fall_gray_early;
  logic [2:0] fall_gray;
  logic [2:0] rise_gray_previous;
  logic [2:0] fall_gray_previous;

  gb_sync #(
    .WIDTH(3)
  ) u_rise_sync (
    .clk(core_clk),
    .rst_n(core_hard_rst_n),
    .d(write_pointer),
    .q(rise_gray)
  );

  gb_sync #(
    .WIDTH(3),
    .FALLING(1'b1)
  ) u_fall_sync (
    .clk(core_clk),
    .rst_n(core_hard_rst_n),
    .d(write_pointer),
    .q(fall_gray_early)
  );

  always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      fall_gray <= '0;
      rise_gray_previous <= '0;
      fall_gray_previous <= '0;
    end else begin
      fall_gray <= fall_gray_early;
      rise_gray_previous <= rise_gray;
      fall_gray_previous <= fall_gray;
    end
  end

  assign rise_pointer = from_gray(rise_gray);
  assign fall_pointer = from_gray(fall_gray);
  assign rise_arrival = rise_gray != rise_gray_previous;
  assign fall_arrival = fall_gray != fall_gray_previous;

  // reader
  logic [2:0] selected_pointer;
  logic [2:0] read_pointer;
  logic aligned;
  logic [1:0] reset_seen_history;
  logic reset_window;
  logic in_distance;
  logic read_enable;

  assign selected_pointer = copy_select ? fall_pointer : rise_pointer;
  assign reset_window = ttc_reset_seen | (|reset_seen_history);
  assign in_distance = 3'(selected_pointer - read_pointer) == READ_DISTANCE;
  assign read_enable = aligned & ~reset_window & in_distance;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      aligned <= 1'b0;
      reset_seen_history <= '0;
      word_ready <= 1'b0;
      distance_error <= 1'b0;
    end else begin
      reset_seen_history <= {reset_seen_history[0], ttc_reset_seen};
      word_ready <= strobe;
      distance_error <= strobe & aligned & ~reset_window & ~in_distance;

      // after a good read the pointer plus one equals the selected pointer, so every case takes it
      if (reset_window) begin
        aligned <= 1'b0;
      end else if (strobe) begin
        read_pointer <= selected_pointer;
        aligned <= 1'b1;
      end
    end
  end

  // read register
  logic word_clock;

  gb_clock_gate u_word_gate (
    .clk(core_clk),
    .enable(strobe),
    .test_enable(scan_en),
    .gclk(word_clock)
  );

  always_ff @(posedge word_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= IDLE_WORD;
      word_valid <= 1'b0;
    end else if (read_enable) begin
      word <= entry[read_pointer];
      word_valid <= 1'b1;
    end else begin
      word <= IDLE_WORD;
      word_valid <= 1'b0;
    end
  end

endmodule
