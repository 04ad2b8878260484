// Tag merge and live stream

module live_path
  import fac_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             bist_mode,
  input  bist_op_t         bist_op,
  output logic [1:0]       bist_fail_flag,

  input  logic [1:0]       dispatch_valid,
  input  logic             dispatch_drop,
  input  logic [1:0][15:0] dispatch_address,
  input  logic [1:0][12:0] dispatch_info,
  input  logic [1:0][1:0]  dispatch_suppress,
  input  logic [1:0]       dispatch_suppress_new,
  input  logic [1:0]       dispatch_status,
  input  logic             dispatch_status_late,

  input  logic [7:0][1:0]  bank_recurring,
  input  logic [7:0][1:0]  bank_repeat,

  output logic             pipe_busy,
  output logic             credit_ok,
  output logic [1:0]       count_fail,
  output logic [1:0]       count_new,
  input  logic [1:0]       status_issue,
  input  logic [27:0]      status_fields,
  input  logic [30:0]      status_counts,
  output logic [2:0]       status_free,

  output logic             live_valid,
  input  logic             live_ready,
  output logic [63:0]      live_data
);

  // Lanes close while the FIFO holds this many words or more. Once the count
  // reaches it, the two lane buffers and the five pipeline slots can still
  // bring at most nine tag words and the status queue four status words, so
  // 16 places are kept free.
  localparam logic [9:0] CREDIT_LIMIT = 10'd496;

  // carry stages, loaded at the edges of the bank read, capture and merge
  logic [2:0][1:0]       carry_valid;
  logic [2:0]            carry_drop;
  logic [2:0][1:0]       carry_status;
  logic [2:0]            carry_status_late;
  logic [2:0][1:0][15:0] carry_address;
  logic [2:0][1:0][12:0] carry_info;
  logic [2:0][1:0][1:0]  carry_suppress;

  // suppress_new travels in registers of its own, so that every register of
  // release 1.2 keeps its name for the metal-only change
  logic [2:0][1:0]       carry_suppress_new;

  // tag merge stage
  logic [1:0]      recurring;
  logic [1:0]      repeated;
  logic [1:0]      present;
  logic [1:0]      inserted;
  logic [63:0]     tag_entries;
  logic            tag_valid;
  logic [63:0]     tag_word;
  logic [1:0]      tag_status;
  logic            tag_status_late;

  // status words, from STATUS until they enter the live stream
  localparam int STATUS_DEPTH = 4;
  logic                         status_delayed;
  logic [1:0]                   status_capture;
  logic [2:0]                   status_count;
  logic [2:0]                   status_done;
  logic [2:0]                   status_kept;
  logic [2:0]                   status_done_kept;
  logic [STATUS_DEPTH-1:0][27:0] status_field_queue;
  logic [STATUS_DEPTH-1:0][30:0] status_count_queue;
  logic [STATUS_DEPTH-1:0][27:0] field_kept;
  logic [STATUS_DEPTH-1:0][30:0] count_kept;
  logic                         status_send;
  logic [63:0]                  status_out;
  logic                         stream_valid;
  logic [63:0]                  stream_word;

  // FIFO macros
  logic [9:0]      fifo_count;
  logic [9:0]      fifo_count_next;
  logic [9:0]      count_up;
  logic [9:0]      count_down;
  logic            fifo_empty;
  logic [8:0]      write_pointer;
  logic [8:0]      read_pointer;
  logic            fifo_write;
  logic            fifo_read;
  logic            read_issued;
  logic            read_captured;
  logic [63:0]     read_data;
  logic [63:0]     capture_data;

  // output queue, entry 0 is the live output register
  logic [2:0]       queue_valid;
  logic [2:0][63:0] queue_data;
  logic [2:0]       kept_valid;
  logic [2:0][63:0] kept_data;
  logic [2:0]       place;
  logic             pop;
  logic             push;
  logic [63:0]      push_data;
  logic             bypass;
  logic [2:0]       held;

  // BIST pins from the collars
  logic [1:0]       bist_a_men;
  logic [1:0]       bist_a_wen;
  logic [1:0]       bist_a_ren;
  logic [1:0][8:0]  bist_a_addr;
  logic [1:0]       bist_a_data_even;
  logic [1:0]       bist_a_data_odd;
  logic [1:0]       bist_b_men;
  logic [1:0]       bist_b_wen;
  logic [1:0]       bist_b_ren;
  logic [1:0][8:0]  bist_b_addr;
  logic [1:0]       bist_b_data_even;
  logic [1:0]       bist_b_data_odd;
  logic [1:0][31:0] b_dout;

  // carry address and info beside the bank pipes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= '0;
      carry_drop <= '0;
      carry_status <= '0;
      carry_status_late <= '0;
    end else begin
      carry_valid <= {carry_valid[1:0], dispatch_valid};
      carry_drop <= {carry_drop[1:0], dispatch_drop};
      carry_status <= {carry_status[1:0], dispatch_status};
      carry_status_late <= {carry_status_late[1:0], dispatch_status_late};
    end
  end

  always_ff @(posedge clk) begin
    carry_address <= {carry_address[1:0], dispatch_address};
    carry_info <= {carry_info[1:0], dispatch_info};
    carry_suppress <= {carry_suppress[1:0], dispatch_suppress};
    carry_suppress_new <= {carry_suppress_new[1:0], dispatch_suppress_new};
  end

  // Hold long commands while a fail is in the dispatch register or the read
  // stage. A fail one stage further on has its merge before the first fill
  // and its write before the first sweep read. Dropped fails write nothing.
  assign pipe_busy = ((|dispatch_valid) & ~dispatch_drop) | ((|carry_valid[0]) & ~carry_drop[0]);

  // merge the bank tags into entries, zero where suppressed or dropped
  always_comb begin
    recurring = 2'b00;
    repeated = 2'b00;
    for (int bank = 0; bank < BANKS; bank++) begin
      recurring = recurring | bank_recurring[bank];
      repeated = repeated | bank_repeat[bank];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_entry
    assign inserted[lane] = carry_valid[2][lane] & ~carry_drop[2];
    assign present[lane] = inserted[lane] & ~(carry_suppress[2][lane][0] & repeated[lane]) &
                           ~(carry_suppress[2][lane][1] & recurring[lane]) &
                           ~(carry_suppress_new[2][lane] & ~recurring[lane] & ~repeated[lane]);
    assign tag_entries[32 * lane +: 32] = present[lane] ?
        {1'b1, recurring[lane], repeated[lane], carry_info[2][lane], carry_address[2][lane]} : 32'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_status <= 2'd0;
      tag_status_late <= 1'b0;
      count_fail <= 2'b00;
      count_new <= 2'b00;
    end else begin
      tag_valid <= |present;
      tag_status <= carry_status[2];
      tag_status_late <= carry_status_late[2];
      count_fail <= carry_valid[2];
      count_new <= inserted & ~recurring & ~repeated;
    end
  end

  always_ff @(posedge clk) begin
    tag_word <= tag_entries;
  end

  // Add the counters to a status word once every older fail is counted. When
  // a fail of the same age or older shares the marker's slot, wait one more
  // cycle so that the fail is counted too. A slot carries at most two STATUS,
  // and only a lone one shares it with a fail.
  assign status_capture = (tag_status_late ? 2'd0 : tag_status) + {1'b0, status_delayed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_delayed <= 1'b0;
    end else begin
      status_delayed <= tag_status_late & (tag_status != 2'd0);
    end
  end

  // Queue the status words in STATUS order. Entries take their fields when
  // STATUS is taken and their counters at capture, and the head enters the
  // live stream in a cycle without a tag word, once it has its counters.
  assign status_send = (status_done != 3'd0) & ~tag_valid;
  assign status_kept = status_count - {2'd0, status_send};
  assign status_done_kept = status_done - {2'd0, status_send};
  assign status_free = 3'(STATUS_DEPTH) - status_count;
  assign status_out = {1'b0, 1'b1, status_field_queue[0], 3'b000, status_count_queue[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_count <= 3'd0;
      status_done <= 3'd0;
    end else begin
      status_count <= status_kept + {1'b0, status_issue};
      status_done <= status_done_kept + {1'b0, status_capture};
    end
  end

  assign field_kept = status_send ? {28'd0, status_field_queue[STATUS_DEPTH-1:1]} : status_field_queue;
  assign count_kept = status_send ? {31'd0, status_count_queue[STATUS_DEPTH-1:1]} : status_count_queue;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STATUS_DEPTH; entry++) begin
      if (((status_issue != 2'd0) & (3'(entry) == status_kept)) |
          ((status_issue == 2'd2) & (3'(entry) == status_kept + 3'd1))) begin
        status_field_queue[entry] <= status_fields;
      end else begin
        status_field_queue[entry] <= field_kept[entry];
      end
      if ((3'(entry) >= status_done_kept) & (3'(entry) < status_done_kept + {1'b0, status_capture})) begin
        status_count_queue[entry] <= status_counts;
      end else begin
        status_count_queue[entry] <= count_kept[entry];
      end
    end
  end

  // merge the status words into the tag stream
  assign stream_valid = tag_valid | status_send;
  assign stream_word = tag_valid ? tag_word : status_out;

  // steer each tag word past the FIFO when nothing waits ahead of it
  assign pop = queue_valid[0] & live_ready;
  assign fifo_empty = fifo_count == 10'd0;
  assign bypass = fifo_empty & ~read_issued & ~read_captured & ~queue_valid[2];
  assign fifo_write = stream_valid & ~bypass;

  // Read ahead while the queue has room for every word in flight. The macro
  // output is captured one edge after the read and enters the queue at the
  // next. live_ready arrives late, so it only picks between precomputed terms.
  assign held = {2'd0, queue_valid[0]} + {2'd0, queue_valid[1]} + {2'd0, queue_valid[2]} +
                {2'd0, read_issued} + {2'd0, read_captured};
  assign fifo_read = ~fifo_empty & ((held < 3'd3) | ((held == 3'd3) & pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 10'd0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      read_issued <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (fifo_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_issued <= fifo_read;
      read_captured <= read_issued;
    end
  end

  assign credit_ok = fifo_count < CREDIT_LIMIT;

  // step the FIFO count from both precomputed neighbours
  assign count_up = fifo_count + 10'd1;
  assign count_down = fifo_count - 10'd1;

  always_comb begin
    case ({fifo_write, fifo_read})
      2'b10: fifo_count_next = count_up;
      2'b01: fifo_count_next = count_down;
      default: fifo_count_next = fifo_count;
    endcase
  end

  // capture the macro outputs with no logic in front of the register
  always_ff @(posedge clk) begin
    capture_data <= read_data;
  end

  // shift the queue and append the new word
  assign push = read_captured | (stream_valid & bypass);
  assign push_data = read_captured ? capture_data : stream_word;

  always_comb begin
    kept_valid = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
    kept_data = pop ? {queue_data[2], queue_data[2:1]} : queue_data;
    place[0] = push & ~kept_valid[0];
    place[1] = push & ~kept_valid[1] & kept_valid[0];
    place[2] = push & ~kept_valid[2] & kept_valid[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 3'b000;
    end else begin
      queue_valid <= kept_valid | place;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      queue_data[entry] <= place[entry] ? push_data : kept_data[entry];
    end
  end

  assign live_valid = queue_valid[0];
  assign live_data = queue_data[0];

  // FIFO macros, live0 for entry 0 and live1 for entry 1
  sram_2p_512x32 live0 (
    .clk(clk),
    .test_mode(test_mode),
    .bist_en(bist_mode),
    .rd_en(fifo_read),
    .rd_addr(read_pointer),
    .rd_data(read_data[31:0]),
    .wr_en(fifo_write),
    .wr_addr(write_pointer),
    .wr_data(stream_word[31:0]),
    .bist_a_men(bist_a_men[0]),
    .bist_a_wen(bist_a_wen[0]),
    .bist_a_ren(bist_a_ren[0]),
    .bist_a_addr(bist_a_addr[0]),
    .bist_a_data_even(bist_a_data_even[0]),
    .bist_a_data_odd(bist_a_data_odd[0]),
    .bist_b_men(bist_b_men[0]),
    .bist_b_wen(bist_b_wen[0]),
    .bist_b_ren(bist_b_ren[0]),
    .bist_b_addr(bist_b_addr[0]),
    .bist_b_data_even(bist_b_data_even[0]),
    .bist_b_data_odd(bist_b_data_odd[0]),
    .b_dout(b_dout[0])
  );

  mbist_collar live0_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .op(bist_op),
    .bist_a_men(bist_a_men[0]),
    .bist_a_wen(bist_a_wen[0]),
    .bist_a_ren(bist_a_ren[0]),
    .bist_a_addr(bist_a_addr[0]),
    .bist_a_data_even(bist_a_data_even[0]),
    .bist_a_data_odd(bist_a_data_odd[0]),
    .bist_b_men(bist_b_men[0]),
    .bist_b_wen(bist_b_wen[0]),
    .bist_b_ren(bist_b_ren[0]),
    .bist_b_addr(bist_b_addr[0]),
    .bist_b_data_even(bist_b_data_even[0]),
    .bist_b_data_odd(bist_b_data_odd[0]),
    .a_dout(read_data[31:0]),
    .b_dout(b_dout[0]),
    .fail(bist_fail_flag[0])
  );

  sram_2p_512x32 live1 (
    .clk(clk),
    .test_mode(test_mode),
    .bist_en(bist_mode),
    .rd_en(fifo_read),
    .rd_addr(read_pointer),
    .rd_data(read_data[63:32]),
    .wr_en(fifo_write),
    .wr_addr(write_pointer),
    .wr_data(stream_word[63:32]),
    .bist_a_men(bist_a_men[1]),
    .bist_a_wen(bist_a_wen[1]),
    .bist_a_ren(bist_a_ren[1]),
    .bist_a_addr(bist_a_addr[1]),
    .bist_a_data_even(bist_a_data_even[1]),
    .bist_a_data_odd(bist_a_data_odd[1]),
    .bist_b_men(bist_b_men[1]),
    .bist_b_wen(bist_b_wen[1]),
    .bist_b_ren(bist_b_ren[1]),
    .bist_b_addr(bist_b_addr[1]),
    .bist_b_data_even(bist_b_data_even[1]),
    .bist_b_data_odd(bist_b_data_odd[1]),
    .b_dout(b_dout[1])
  );

  mbist_collar live1_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .op(bist_op),
    .bist_a_men(bist_a_men[1]),
    .bist_a_wen(bist_a_wen[1]),
    .bist_a_ren(bist_a_ren[1]),
    .bist_a_addr(bist_a_addr[1]),
    .bist_a_data_even(bist_a_data_even[1]),
    .bist_a_data_odd(bist_a_data_odd[1]),
    .bist_b_men(bist_b_men[1]),
    .bist_b_wen(bist_b_wen[1]),
    .bist_b_ren(bist_b_ren[1]),
    .bist_b_addr(bist_b_addr[1]),
    .bist_b_data_even(bist_b_data_even[1]),
    .bist_b_data_odd(bist_b_data_odd[1]),
    .a_dout(read_data[63:32]),
    .b_dout(b_dout[1]),
    .fail(bist_fail_flag[1])
  );

endmodule
