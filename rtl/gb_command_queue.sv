module gb_command_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       push,
  input  logic [7:0] push_command,
  input  logic       pop,
  output logic [7:0] head_command,
  output logic       empty,
  output logic       dropped
);

  logic [1:0] head;
  logic [2:0] count;
  logic [1:0] tail;
  logic       full;
  logic       accept;
  logic [7:0] entries [4];

  assign full = count[2];
  assign empty = count == 3'd0;
  assign tail = head + count[1:0];

  // a pop in the same cycle frees the head slot, which the push then takes
  assign accept = push & (~full | pop);
  assign dropped = push & full & ~pop;

  // entries
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic slot_clk;
    logic [7:0] command;

    gb_clock_gate u_gate (
      .clk(clk),
      .enable(accept & (tail == 2'(slot))),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        command <= 8'd0;
      end else begin
        command <= push_command;
      end
    end

    assign entries[slot] = command;
  end

  assign head_command = entries[head];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      count <= 3'd0;
    end else if (clear) begin
      count <= 3'd0;
    end else begin
      head <= head + 2'(pop);
      count <= count + 3'(accept) - 3'(pop);

      assert (!(pop && count == 3'd0));
    end
  end

endmodule
