// Decision memory writer and traceback
module traceback
  import toadflax_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot_cycle,
  input  logic        slot_run,
  input  logic [63:0] decision_word,
  input  logic        decision_index5,
  input  logic [4:0]  best_state,
  input  logic        block_space,
  output logic        output_hold,
  output logic        word_valid,
  output logic [15:0] word_data,
  output logic [9:0]  word_address,
  output logic        block_done,
  output logic [31:0] symbol_count,
  output logic [15:0] block_count,
  output logic        decision_request,
  output logic        decision_write,
  output logic [7:0]  decision_address,
  output logic [63:0] decision_write_data,
  input  logic [63:0] decision_read_data
);

  localparam int TRACE_SYMBOLS = DECODE_SYMBOLS + CONVERGE_SYMBOLS;

  // Slot tracking
  logic [1:0] slots_run;
  logic       write_now;
  logic       history_full;
  logic       block_end;
  logic       best_due;

  // Hold accounting
  logic [8:0] fill;
  logic [8:0] fill_next;

  // Start states of ready blocks
  logic [4:0] start_state_even;
  logic [4:0] start_state_odd;
  logic       start_write_select;
  logic       start_read_select;
  logic [1:0] blocks_ready;
  logic       start_capture;
  logic       start_trace;
  logic [1:0] start_clk;

  // Read side
  logic       active;
  logic [7:0] read_address;
  logic [7:0] reads_left;
  logic       read_now;
  logic       read_index5;
  logic       first_valid;
  logic       first_index5;
  logic       first_output;
  logic       second_valid;
  logic       second_index5;
  logic       second_output;

  // Trace step
  logic [4:0] trace_state;
  logic [1:0] decision;
  logic [4:0] step;
  logic [4:0] trace_state_next;

  // Word assembly
  logic [2:0]  symbol_in_word;
  logic [2:0]  word_index;
  logic        last_word;
  logic        assemble;
  logic        assembly_clk;
  logic [15:0] assembly;

  // Write in cycle 0 of every running slot from the fourth on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_run <= 2'd0;
    end else if (slot_run && slot_cycle == 2'd3 && slots_run != 2'd3) begin
      slots_run <= slots_run + 2'd1;
    end
  end

  assign write_now = slot_run && (slot_cycle == 2'd0) && (slots_run == 2'd3);

  assign decision_request    = write_now || read_now;
  assign decision_write      = write_now;
  assign decision_address    = write_now ? symbol_count[7:0] : read_address;
  assign decision_write_data = decision_word;

  // Count decision words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      history_full <= 1'b0;
    end else if (write_now) begin
      symbol_count <= symbol_count + 32'd1;
      if (symbol_count[7]) begin
        history_full <= 1'b1;
      end
    end
  end

  traceback_index u_index (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (write_now),
    .write_address (symbol_count[7:0]),
    .write_index5  (decision_index5),
    .read_address  (read_address),
    .read_index5   (read_index5)
  );

  // Symbol 64b + 159 ends the span of block b
  assign block_end = write_now && (history_full || symbol_count[7]) && (symbol_count[5:0] == 6'd31);

  // The best state after that symbol is loaded at the end of its slot, so take it one
  // slot later while it is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_due <= 1'b0;
    end else if (block_end) begin
      best_due <= 1'b1;
    end else if (slot_cycle == 2'd0) begin
      best_due <= 1'b0;
    end
  end

  assign start_capture = best_due && (slot_cycle == 2'd0);

  clock_gate u_start_even_gate (
    .clk         (clk),
    .enable      (start_capture && !start_write_select),
    .test_enable (scan_en),
    .gated_clk   (start_clk[0])
  );

  clock_gate u_start_odd_gate (
    .clk         (clk),
    .enable      (start_capture && start_write_select),
    .test_enable (scan_en),
    .gated_clk   (start_clk[1])
  );

  always_ff @(posedge start_clk[0]) begin
    start_state_even <= best_state;
  end

  always_ff @(posedge start_clk[1]) begin
    start_state_odd <= best_state;
  end

  assign start_trace = !active && (blocks_ready != 2'd0) && block_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_write_select <= 1'b0;
      start_read_select  <= 1'b0;
      blocks_ready       <= 2'd0;
    end else begin
      if (start_capture) begin
        start_write_select <= !start_write_select;
      end
      if (start_trace) begin
        start_read_select <= !start_read_select;
      end
      blocks_ready <= blocks_ready + {1'b0, start_capture} - {1'b0, start_trace};
    end
  end

  // Hold before a write could reach a word that the oldest unfinished block still
  // reads. The fill is the count of words written less 64 for every finished block.
  // Words are written in cycle 0, so the fill seen by the sequencer in cycle 3 already
  // counts this slot's word, and the next slot would write the symbol that lies fill
  // symbols above the first symbol of the oldest block. Holding at 248 keeps that
  // distance at 247 or less, which leaves 8 of the 256 addresses spare.
  assign fill_next = fill + {8'd0, write_now} - (block_done ? 9'd64 : 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill        <= '0;
      output_hold <= 1'b0;
    end else begin
      fill        <= fill_next;
      output_hold <= (fill_next >= 9'(HOLD_DEPTH));
    end
  end

  // Read in every cycle without a write
  assign read_now = active && (reads_left != 8'd0) && !write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      read_address <= '0;
      reads_left   <= '0;
    end else begin
      if (start_trace) begin
        active       <= 1'b1;
        read_address <= {block_count[1:0] + 2'd2, 6'd31};
        reads_left   <= 8'(TRACE_SYMBOLS);
      end else if (block_done) begin
        active <= 1'b0;
      end
      if (read_now) begin
        read_address <= read_address - 8'd1;
        reads_left   <= reads_left - 8'd1;
      end
    end
  end

  // Follow each read to its data, two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      first_index5  <= 1'b0;
      first_output  <= 1'b0;
      second_valid  <= 1'b0;
      second_index5 <= 1'b0;
      second_output <= 1'b0;
    end else begin
      first_valid   <= read_now;
      first_index5  <= read_index5;
      first_output  <= (reads_left <= 8'(DECODE_SYMBOLS));
      second_valid  <= first_valid;
      second_index5 <= first_index5;
      second_output <= first_output;
    end
  end

  // Step back one symbol
  assign decision = decision_read_data[{trace_state, 1'b0} +: 2];

  always_comb begin
    case (decision)
      2'd0:    step = second_index5 ? 5'(-15) : 5'(-12);
      2'd1:    step = second_index5 ? 5'(-5) : 5'(-4);
      2'd2:    step = second_index5 ? 5'd5 : 5'd4;
      default: step = second_index5 ? 5'd15 : 5'd12;
    endcase
  end

  assign trace_state_next = trace_state - step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
    end else if (start_trace) begin
      trace_state <= start_read_select ? start_state_odd : start_state_even;
    end else if (second_valid) begin
      trace_state <= trace_state_next;
    end
  end

  // Assemble Gray-coded words, latest symbol first
  assign assemble = second_valid && second_output;

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assemble),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= {assembly[13:0], decision[1], decision[1] ^ decision[0]};
  end

  assign word_data = assembly;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_in_word <= '0;
      word_index     <= 3'd7;
      word_valid     <= 1'b0;
      word_address   <= '0;
      last_word      <= 1'b0;
      block_done     <= 1'b0;
      block_count    <= '0;
    end else begin
      word_valid <= 1'b0;
      block_done <= word_valid && last_word;
      if (assemble) begin
        symbol_in_word <= symbol_in_word + 3'd1;
        if (symbol_in_word == 3'd7) begin
          word_valid   <= 1'b1;
          word_address <= {block_count[6:0], word_index};
          word_index   <= word_index - 3'd1;
          last_word    <= (word_index == 3'd0);
        end
      end
      if (block_done) begin
        block_count <= block_count + 16'd1;
      end
    end
  end

endmodule
