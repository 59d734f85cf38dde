// Symbol slot sequencer
module symbol_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        input_ready,
  input  logic        output_hold,
  input  logic        idle_request,
  output logic [1:0]  slot_cycle,
  output logic        slot_run,
  output logic        slot_idle,
  output logic        stall_event,
  output logic        input_wait,
  output logic [31:0] stall_count
);

  logic slot_last;
  logic next_run;
  logic next_idle;
  logic next_stall;
  logic started;
  logic held_for_output;

  assign slot_last = (slot_cycle == 2'd3);

  // Choose what the next slot does
  always_comb begin
    next_run  = 1'b0;
    next_idle = 1'b0;
    if (input_ready && !output_hold) begin
      if (idle_request) begin
        next_idle = 1'b1;
      end else begin
        next_run = 1'b1;
      end
    end
  end

  assign next_stall = !next_run && !next_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 2'd0;
    end else begin
      slot_cycle <= slot_cycle + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_run        <= 1'b0;
      slot_idle       <= 1'b0;
      started         <= 1'b0;
      held_for_output <= 1'b0;
      stall_event     <= 1'b0;
      stall_count     <= '0;
      input_wait      <= 1'b0;
    end else begin
      stall_event <= 1'b0;
      if (slot_last) begin
        slot_run        <= next_run;
        slot_idle       <= next_idle;
        held_for_output <= output_hold;
        if (next_run) begin
          started <= 1'b1;
        end
        // Count slots lost after the first symbol started
        if (started && next_stall) begin
          stall_count <= stall_count + 32'd1;
        end
        // Flag a counted slot that the input stage could not supply
        input_wait <= started && !input_ready;
        if (output_hold && !held_for_output) begin
          stall_event <= 1'b1;
        end
      end
    end
  end

endmodule
