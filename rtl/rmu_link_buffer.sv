module rmu_link_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  output logic        active
);

  // A read reaches the head four cycles after it is issued, and its room comes
  // back a cycle after the pop, so five words of room keep one word a cycle
  // coming from the sram. The capture register holds a word while the head is
  // full and counts as one of the five.
  localparam int HEAD_DEPTH = 4;
  localparam logic [2:0] ROOM = 3'd5;

  // input slots
  logic [63:0]           slot_data [2];
  logic [1:0]            slot_valid;
  logic [1:0]            slot_valid_next;
  logic                  slot_write;
  logic                  slot_read;
  logic                  take;
  logic                  front_valid;
  logic [63:0]           front_data;
  logic                  front_leaves;

  // sram part
  logic [8:0]            write_pointer;
  logic [8:0]            read_pointer;
  logic                  stored_empty;
  logic                  stored_full;
  logic                  request_enable;
  logic                  request_write;
  logic [7:0]            request_address;
  logic [63:0]           request_data;
  logic                  request_read;
  logic                  read_returning;
  logic [63:0]           sram_read_data;
  logic [63:0]           capture_data;
  logic                  capture_valid;
  logic                  capture_move;
  logic                  in_flight;
  logic [2:0]            reserved;
  logic                  sram_empty;

  // head
  logic [63:0]           head_data [HEAD_DEPTH];
  logic [HEAD_DEPTH-1:0] head_valid;
  logic [HEAD_DEPTH-1:0] head_last;
  logic [HEAD_DEPTH-1:0] head_free;
  logic [63:0]           head_above [HEAD_DEPTH];
  logic                  pop;
  logic                  push;
  logic                  head_full;
  logic [63:0]           push_data;

  // input words while valid is low are held at zero, so that an idle link's data lines do not
  // toggle the slot registers' inputs
  logic [63:0]           in_word;

  // port decisions
  logic                  bypass;
  logic                  write_wanted;
  logic                  read_wanted;
  logic                  grant_read;
  logic                  grant_write;

  assign take = in_valid & in_ready;
  assign in_word = in_data & {64{in_valid}};
  assign front_valid = slot_valid[slot_read];
  assign front_data = slot_data[slot_read];

  assign request_read = request_enable & ~request_write;
  assign in_flight = request_read | read_returning | capture_valid;
  assign stored_empty = write_pointer == read_pointer;
  assign stored_full = write_pointer == {~read_pointer[8], read_pointer[7:0]};
  assign sram_empty = stored_empty & ~in_flight;
  assign head_full = head_valid[HEAD_DEPTH-1];

  // words go around the sram only while it holds nothing older
  assign bypass = front_valid & sram_empty & ~head_full;
  assign write_wanted = front_valid & ~bypass & ~stored_full;
  assign read_wanted = ~stored_empty & (reserved != ROOM);
  // the last access decides the turn, so reads and writes alternate under load
  assign grant_read = read_wanted & (~write_wanted | request_write);
  assign grant_write = write_wanted & ~grant_read;
  assign front_leaves = bypass | grant_write;

  // input slots
  always_comb begin
    slot_valid_next = slot_valid;
    if (front_leaves) begin
      slot_valid_next[slot_read] = 1'b0;
    end
    if (take) begin
      slot_valid_next[slot_write] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      in_ready <= 1'b0;
    end else if (flush) begin
      slot_valid <= '0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      slot_valid <= slot_valid_next;
      slot_write <= slot_write ^ take;
      slot_read <= slot_read ^ front_leaves;
      in_ready <= ~&slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (take && slot_write == s[0]) begin
        slot_data[s] <= in_word;
      end
    end
  end

  // sram requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      read_returning <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
    end else if (flush) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      read_returning <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
    end else begin
      request_enable <= grant_read | grant_write;
      read_returning <= request_read;
      if (grant_read | grant_write) begin
        request_write <= grant_write;
      end
      if (grant_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (grant_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      // room taken by the head and by reads in flight
      if ((grant_read | bypass) && !pop) begin
        reserved <= reserved + 3'd1;
      end else if (pop && !(grant_read | bypass)) begin
        reserved <= reserved - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_read) begin
      request_address <= read_pointer[7:0];
    end else if (grant_write) begin
      request_address <= write_pointer[7:0];
      request_data <= front_data;
    end
  end

  rmu_sram_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_data),
    .read_data  (sram_read_data)
  );

  // capture
  assign pop = out_valid & out_ready;
  assign capture_move = capture_valid & (~head_full | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (flush) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_returning | (capture_valid & ~capture_move);
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      capture_data <= sram_read_data;
    end
  end

  // head, with out_ready kept to the last select
  assign push = bypass | capture_valid;
  assign push_data = capture_valid ? capture_data : front_data;
  assign head_last = head_valid & ~(head_valid >> 1);
  assign head_free = ~head_valid & {head_valid[HEAD_DEPTH-2:0], 1'b1};

  always_comb begin
    for (int h = 0; h < HEAD_DEPTH - 1; h++) begin
      head_above[h] = head_data[h + 1];
    end
    head_above[HEAD_DEPTH-1] = push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else if (flush) begin
      head_valid <= '0;
    end else if (pop) begin
      head_valid <= (head_valid >> 1) | (push ? head_last : '0);
    end else if (push) begin
      head_valid <= head_valid | head_free;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEAD_DEPTH; h++) begin
      if (pop) begin
        if (head_valid[h] && !head_last[h]) begin
          head_data[h] <= head_above[h];
        end else if (push && head_last[h]) begin
          head_data[h] <= push_data;
        end
      end else if (push && head_free[h]) begin
        head_data[h] <= push_data;
      end
    end
  end

  assign out_valid = head_valid[0];
  assign out_data = head_data[0];

  // the unit clock also runs until in_ready has risen after reset
  assign active = (|slot_valid) | head_valid[0] | ~stored_empty | request_enable | read_returning | capture_valid | ~in_ready;

  // a returning read never meets a held capture
  always_ff @(posedge clk) begin
    assert (!(read_returning && capture_valid && !capture_move));
    assert (reserved == 3'($countones(head_valid)) + 3'(request_read) + 3'(read_returning) + 3'(capture_valid));
    assert (!(take && slot_valid[slot_write]));
  end

endmodule
