module gb_ttc_decode (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [15:0] word,
  input  logic        word_valid,
  input  logic        word_ready,
  input  logic        core_drain,
  output logic        l1a,
  output logic        bc0,
  output logic        ecr,
  output logic        ocr,
  output logic        resync,
  output logic        calreq,
  output logic        cmd_valid,
  output logic [7:0]  cmd,
  output logic        decoded,
  output logic        parity_error,
  output logic [23:0] event_count
);

  logic parity_good;
  logic usable;

  assign parity_good = ^word;
  assign usable = word_valid & parity_good & ~core_drain;

  // decode register
  logic decode_clock;

  gb_clock_gate u_decode_gate (
    .clk(core_clk),
    .enable(word_ready),
    .test_enable(scan_en),
    .gclk(decode_clock)
  );

  always_ff @(posedge decode_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      l1a <= 1'b0;
      bc0 <= 1'b0;
      ecr <= 1'b0;
      ocr <= 1'b0;
      resync <= 1'b0;
      calreq <= 1'b0;
      cmd_valid <= 1'b0;
      cmd <= '0;
    end else begin
      l1a <= usable & word[0];
      bc0 <= usable & word[1];
      ecr <= usable & word[2];
      ocr <= usable & word[3];
      resync <= core_drain | (usable & word[4]);
      calreq <= usable & word[5];
      cmd_valid <= usable & word[6];
      cmd <= usable ? word[14:7] : 8'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decoded <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      decoded <= word_ready;
      parity_error <= word_ready & word_valid & ~parity_good & ~core_drain;
    end
  end

  // event counter
  logic event_enable;
  logic event_clock;

  assign event_enable = word_ready & usable & (word[0] | word[2]);

  gb_clock_gate u_event_gate (
    .clk(core_clk),
    .enable(event_enable),
    .test_enable(scan_en),
    .gclk(event_clock)
  );

  // ecr clears the count before the l1a of the same word is counted
  always_ff @(posedge event_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_count <= '0;
    end else if (word[2]) begin
      event_count <= {23'd0, word[0]};
    end else begin
      event_count <= event_count + 24'd1;
    end
  end

endmodule
