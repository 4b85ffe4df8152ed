module rmu_output_merge
  import rmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [N_ENGINES-1:0] rectangle_valid,
  output logic [N_ENGINES-1:0] rectangle_ready,
  input  logic [ROI_BITS-1:0]  rectangle [N_ENGINES],
  input  logic [N_ENGINES-1:0] engine_busy,
  input  logic [7:0]           engine_tag [N_ENGINES],
  input  logic [3:0]           engine_module [N_ENGINES],

  input  logic                 token_valid,
  output logic                 token_ready,
  input  logic                 token_end,
  input  logic [7:0]           token_tag,
  input  logic [3:0]           token_module,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [63:0]          out_data,

  output logic                 count_rectangle,
  output logic                 active
);

  // requesters are the engines, then the full-readout token
  localparam int REQUESTERS = N_ENGINES + 1;
  localparam int FULL = N_ENGINES;
  localparam logic [ROI_BITS-1:0] FULL_BOUNDS = {10'd0, 10'(ROW_LAST), 8'd0, 8'(COLUMN_LAST)};

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] grant;
  logic                  take;
  logic                  send_end;
  logic                  load;
  logic [35:0]           word_count;
  logic [7:0]            word_tag;
  logic [3:0]            word_module;
  logic [1:0]            word_kind;
  logic [ROI_BITS-1:0]   word_payload;

  // round robin
  assign request = {token_valid & ~token_end, rectangle_valid};
  assign masked = request & after_last;
  assign grant = (masked != '0) ? masked & (~masked + 1'b1) : request & (~request + 1'b1);

  // the end-of-event word waits until every engine has drained
  assign take = ~out_valid | out_ready;
  assign send_end = token_valid & token_end & (engine_busy == '0) & (rectangle_valid == '0);

  assign load = take & ((request != '0) | send_end);

  assign rectangle_ready = {N_ENGINES{take}} & grant[N_ENGINES-1:0];
  assign token_ready = take & (grant[FULL] | send_end);

  always_comb begin
    word_tag = '0;
    word_module = '0;
    word_kind = KIND_RECTANGLE;
    word_payload = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      word_tag |= {8{grant[e]}} & engine_tag[e];
      word_module |= {4{grant[e]}} & engine_module[e];
      word_payload |= {ROI_BITS{grant[e]}} & rectangle[e];
    end
    if (grant[FULL]) begin
      word_tag = token_tag;
      word_module = token_module;
      word_kind = KIND_FULL;
      word_payload = FULL_BOUNDS;
    end
    if (send_end) begin
      word_tag = token_tag;
      word_module = '0;
      word_kind = KIND_END;
      word_payload = word_count;
    end
  end

  // output register and event word count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      count_rectangle <= 1'b0;
      after_last <= '0;
      word_count <= '0;
    end else begin
      count_rectangle <= take & (request != '0);
      if (take) begin
        out_valid <= load;
      end
      if (take && request != '0) begin
        after_last <= ~(grant | (grant - 1'b1));
        word_count <= word_count + 36'd1;
      end
      if (take && send_end) begin
        word_count <= '0;
      end
      assert (!(send_end && request != '0));
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!count_rectangle || out_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= {word_tag, word_module, word_kind, word_payload, 14'd0};
    end
  end

  assign active = out_valid;

endmodule
