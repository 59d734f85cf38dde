// Output buffer control and bit port
module out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic [9:0]  word_address,
  input  logic        block_done,
  output logic        block_space,
  output logic [15:0] bit_data,
  output logic        bit_valid,
  input  logic        bit_ready,
  output logic        out_request,
  output logic        out_write,
  output logic [9:0]  out_address,
  output logic [15:0] out_write_data,
  input  logic [15:0] out_read_data
);

  localparam int PREFETCH_DEPTH = 3;
  localparam int CREDITS = PREFETCH_DEPTH + 1;

  // Ring pointers, one bit wider than the 1024-word ring
  logic [10:0] written_count;
  logic [10:0] readable_end;
  logic [10:0] read_pointer;
  logic [10:0] occupancy;
  logic        readable;

  // Reads in flight
  logic       read_now;
  logic       first_valid;
  logic       second_valid;
  logic [2:0] in_use;

  // Prefetch FIFO
  logic [15:0] prefetch [PREFETCH_DEPTH];
  logic [15:0] prefetch_head;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  prefetch_count;
  logic        output_free;
  logic        take_prefetch;
  logic        take_bypass;
  logic        push;
  logic [PREFETCH_DEPTH-1:0] entry_clk;
  logic        output_clk;

  // Space and readable words
  assign occupancy   = written_count - read_pointer;
  assign block_space = (occupancy <= 11'd1016);
  assign readable    = (read_pointer != readable_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
      readable_end  <= '0;
    end else begin
      if (word_valid) begin
        written_count <= written_count + 11'd1;
      end
      if (block_done) begin
        readable_end <= readable_end + 11'd8;
      end
    end
  end

  // Read when the port is free and the prefetch path has room
  assign in_use   = {1'b0, prefetch_count} + {2'd0, bit_valid} + {2'd0, first_valid} + {2'd0, second_valid};
  assign read_now = readable && !word_valid && (in_use < 3'(CREDITS));

  assign out_request    = word_valid || read_now;
  assign out_write      = word_valid;
  assign out_address    = word_valid ? word_address : read_pointer[9:0];
  assign out_write_data = word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (read_now) begin
        read_pointer <= read_pointer + 11'd1;
      end
      first_valid  <= read_now;
      second_valid <= first_valid;
    end
  end

  // Route arriving words to the port register or the FIFO
  assign output_free   = !bit_valid || bit_ready;
  assign take_prefetch = output_free && (prefetch_count != 2'd0);
  assign take_bypass   = output_free && (prefetch_count == 2'd0) && second_valid;
  assign push          = second_valid && !take_bypass;

  for (genvar e = 0; e < PREFETCH_DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == e[1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [15:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= out_read_data;
    end

    assign prefetch[e] = entry;
  end

  // Read the head, which never reaches 3
  always_comb begin
    case (head)
      2'd1: prefetch_head = prefetch[1];
      2'd2: prefetch_head = prefetch[2];
      default: prefetch_head = prefetch[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head           <= '0;
      tail           <= '0;
      prefetch_count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == 2'(PREFETCH_DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (take_prefetch) begin
        head <= (head == 2'(PREFETCH_DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      prefetch_count <= prefetch_count + {1'b0, push} - {1'b0, take_prefetch};
    end
  end

  // Bit port register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take_prefetch || take_bypass),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (take_prefetch) begin
      bit_data <= prefetch_head;
    end else begin
      bit_data <= out_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
    end else if (output_free) begin
      bit_valid <= take_prefetch || take_bypass;
    end
  end

endmodule
