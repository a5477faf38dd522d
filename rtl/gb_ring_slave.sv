module gb_ring_slave (
  input  logic        ring_clock,
  input  logic        ring_rst_n,
  input  logic        ring_hard_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  output logic [1:0]  status,

  output logic        request,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [15:0] response_data,
  input  logic [1:0]  response_status,

  output logic        ring_reset_start,
  output logic        parity_error,
  input  logic        ready,
  input  logic        error_summary
);

  localparam logic [5:0] LAST_HOP_BIT = 6'd4;
  localparam logic [5:0] FIRST_FIELD_BIT = 6'd5;
  localparam logic [5:0] LAST_FIELD_BIT = 6'd36;
  localparam logic [5:0] PARITY_BIT = 6'd37;
  localparam logic [5:0] LAST_GAP_BIT = 6'd41;
  localparam logic [5:0] LAST_BIT = 6'd60;

  localparam logic [14:0] ADDRESS_CONTROL = 15'h0001;
  localparam logic [14:0] ADDRESS_ERROR = 15'h0003;
  localparam int CONTROL_RING_RESET = 3;
  localparam int ERROR_RING_PARITY = 5;

  localparam logic [1:0] STATUS_PARITY = 2'd1;
  localparam logic [1:0] STATUS_NO_ANSWER = 2'd3;

  logic acknowledge_seen;

  gb_sync u_acknowledge_sync (
    .clk(ring_clock),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // frame position, the index of the bit on ring_in; it follows the line through the ring soft reset, so that a
  // bit inside a frame is never taken for a start bit
  logic in_frame;
  logic [5:0] position;
  // set by a start bit seen out of reset, so a frame that started while the domain was in reset is dropped whole
  logic serving;
  logic hop_bit;
  logic field_bit;
  logic parity_bit;
  logic response_load;
  logic response_bit;
  logic last_bit;

  assign hop_bit = in_frame && position <= LAST_HOP_BIT;
  assign field_bit = in_frame && position >= FIRST_FIELD_BIT && position <= LAST_FIELD_BIT;
  assign parity_bit = in_frame && position == PARITY_BIT;
  assign response_load = in_frame && position == LAST_GAP_BIT;
  assign response_bit = in_frame && position > LAST_GAP_BIT;
  assign last_bit = in_frame && position == LAST_BIT;

  // the hop count is decremented on the fly, so the borrow left after it marks hop count 0
  logic borrow;
  logic parity_flip;
  logic request_parity;
  logic addressed;
  logic parity_good;
  logic parity_checked;
  logic raised;
  logic [31:0] request_shift;
  logic [18:0] response_shift;
  logic [1:0] answer_status;
  logic [15:0] answer_data;
  logic out_bit;

  assign addressed = borrow;
  assign parity_good = request_parity ^ ring_in;
  assign request_write = request_shift[0];
  assign request_address = request_shift[15:1];
  assign request_data = request_shift[31:16];

  always_comb begin
    if (hop_bit) begin
      out_bit = ring_in ^ borrow;
    end else if (parity_bit) begin
      out_bit = ring_in ^ parity_flip;
    end else if (response_bit && addressed) begin
      out_bit = response_shift[0];
    end else begin
      out_bit = ring_in;
    end
  end

  always_comb begin
    if (!parity_checked) begin
      answer_status = STATUS_PARITY;
      answer_data = 16'd0;
    end else if (raised && acknowledge_seen) begin
      answer_status = response_status;
      answer_data = response_data;
    end else begin
      answer_status = STATUS_NO_ANSWER;
      answer_data = 16'd0;
    end
  end

  always_ff @(posedge ring_clock or negedge ring_hard_rst_n) begin
    if (!ring_hard_rst_n) begin
      in_frame <= 1'b0;
      position <= '0;
    end else begin
      if (!in_frame) begin
        if (ring_in) begin
          in_frame <= 1'b1;
          position <= 6'd1;
        end
      end else begin
        position <= position + 6'd1;
        if (last_bit) begin
          in_frame <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      serving <= 1'b0;
      borrow <= 1'b0;
      parity_flip <= 1'b0;
      request_parity <= 1'b0;
      parity_checked <= 1'b0;
      raised <= 1'b0;
      request <= 1'b0;
      request_shift <= '0;
      response_shift <= '0;
      ring_out <= 1'b0;
    end else begin
      ring_out <= out_bit & (serving | ~in_frame);

      if (!in_frame && ring_in) begin
        serving <= 1'b1;
        borrow <= 1'b1;
        parity_flip <= 1'b0;
        request_parity <= 1'b0;
        parity_checked <= 1'b0;
        raised <= 1'b0;
      end

      if (hop_bit) begin
        borrow <= borrow & ~ring_in;
        parity_flip <= parity_flip ^ borrow;
      end
      if (hop_bit || field_bit) begin
        request_parity <= request_parity ^ ring_in;
      end
      if (field_bit && addressed) begin
        request_shift <= {ring_in, request_shift[31:1]};
      end

      // a request waits for the acknowledge of the previous one to fall
      if (parity_bit && addressed) begin
        parity_checked <= parity_good;
        raised <= parity_good & ~acknowledge_seen;
        request <= parity_good & ~acknowledge_seen;
      end

      if (response_load && addressed) begin
        response_shift <= {~^{answer_status, answer_data}, answer_status, answer_data};
        request <= 1'b0;
      end else if (response_bit && addressed) begin
        response_shift <= response_shift >> 1;
      end
    end
  end

  // ring soft reset and parity flag
  logic own_write;

  assign own_write = addressed & raised & request_write;

  always_ff @(posedge ring_clock or negedge ring_hard_rst_n) begin
    if (!ring_hard_rst_n) begin
      ring_reset_start <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      ring_reset_start <= last_bit & own_write & (request_address == ADDRESS_CONTROL) & request_data[CONTROL_RING_RESET];

      if (parity_bit && addressed && !parity_good) begin
        parity_error <= 1'b1;
      end else if (parity_bit && addressed && !acknowledge_seen && request_write
                   && request_address == ADDRESS_ERROR && request_data[ERROR_RING_PARITY]) begin
        parity_error <= 1'b0;
      end
    end
  end

  // status pins
  gb_sync u_ready_sync (
    .clk(ring_clock),
    .rst_n(ring_rst_n),
    .d(ready),
    .q(status[0])
  );

  gb_sync u_error_sync (
    .clk(ring_clock),
    .rst_n(ring_hard_rst_n),
    .d(error_summary),
    .q(status[1])
  );

endmodule
