module rmu_sorter
  import rmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   event_valid,
  output logic                   event_ready,
  input  logic [7:0]             event_tag,
  input  logic [5*N_MODULES-1:0] event_counts,
  input  logic [N_MODULES-1:0]   event_full,

  output logic                   read,
  output logic [7:0]             read_address,
  input  logic                   read_valid,
  input  logic [ROI_BITS-1:0]    read_data,

  input  logic [N_ENGINES-1:0]   engine_enable,
  input  logic [N_ENGINES-1:0]   engine_idle,
  output logic [N_ENGINES-1:0]   engine_start,
  output logic [N_ENGINES-1:0]   engine_load,
  output logic [7:0]             job_tag,
  output logic [3:0]             job_module,
  output logic [4:0]             job_count,
  output logic [ROI_BITS-1:0]    job_roi,

  output logic                   token_valid,
  input  logic                   token_ready,
  output logic                   token_end,
  output logic [7:0]             token_tag,
  output logic [3:0]             token_module,

  output logic                   active
);

  localparam int LANES = MODULE_SLOTS;
  localparam int DISTANCES = 4;
  localparam int LAYERS = 10;
  localparam logic [9:0] KEY_PAD = 10'h3FF;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_SCAN,
    FRONT_TOKEN,
    FRONT_KEYS,
    FRONT_DONE,
    FRONT_END
  } front_state_t;

  typedef enum logic [1:0] {
    BANK_EMPTY,
    BANK_SORT,
    BANK_WAIT,
    BANK_READ
  } bank_state_t;

  front_state_t         front_state;
  bank_state_t          bank_state;

  logic                 event_take;
  logic                 event_open;
  logic [4:0]           module_count [N_MODULES];
  logic [N_MODULES-1:0] module_full;

  logic [3:0]           scan_module;
  logic [4:0]           scan_count;
  logic [4:0]           keys_issued;
  logic [4:0]           keys_returned;
  logic [9:0]           input_key [LANES];
  logic                 module_keys;
  logic                 key_issue;
  logic                 key_return;
  logic                 launch;
  logic                 module_finished;
  logic                 drained;

  logic [LAYERS-1:0]    layer;
  logic [DISTANCES-1:0] distance;
  logic                 size_2;
  logic                 size_4;
  logic                 size_8;
  logic [LANES/2-1:0]   greater [DISTANCES];
  logic [LANES-1:0]     swap;
  logic [9:0]           partner_key [LANES];
  logic [3:0]           partner_index [LANES];
  logic [9:0]           lane_key [LANES];
  logic [3:0]           lane_index [LANES];
  logic [3:0]           bank_module;
  logic [4:0]           bank_count;

  logic [N_ENGINES-1:0] free_engines;
  logic [N_ENGINES-1:0] first_free;
  logic [N_ENGINES-1:0] load_engine;
  logic                 dispatch;
  logic                 back_read;
  logic                 last_back_read;
  logic [3:0]           read_position;
  logic                 read_back;
  logic [2:0]           back_return;
  logic                 back_pending;

  // closed event
  assign event_ready = ~event_open;
  assign event_take = event_valid & ~event_open;
  assign active = event_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      job_tag <= '0;
    end else if (event_take) begin
      event_open <= 1'b1;
      job_tag <= event_tag;
    end else if (token_valid && token_ready && token_end) begin
      event_open <= 1'b0;
    end
  end

  assign token_tag = job_tag;

  always_ff @(posedge clk) begin
    if (event_take) begin
      for (int m = 0; m < N_MODULES; m++) begin
        module_count[m] <= event_counts[5*m +: 5];
      end
      module_full <= event_full;
    end
  end

  // module scan and key reads
  assign module_keys = !module_full[scan_module] && module_count[scan_module] != 5'd0;
  assign key_issue = !back_read
                     && ((front_state == FRONT_SCAN && module_keys) || (front_state == FRONT_KEYS && keys_issued != scan_count));
  assign key_return = read_valid & ~back_return[2];
  assign launch = front_state == FRONT_KEYS && keys_returned == scan_count && bank_state == BANK_EMPTY;
  assign drained = bank_state == BANK_EMPTY && !back_pending;

  always_comb begin
    module_finished = launch;
    if (front_state == FRONT_SCAN && !module_full[scan_module] && !module_keys) begin
      module_finished = 1'b1;
    end
    if (front_state == FRONT_TOKEN && token_valid && token_ready) begin
      module_finished = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      scan_module <= '0;
      scan_count <= '0;
      keys_issued <= '0;
      keys_returned <= '0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (event_take) begin
            scan_module <= '0;
            front_state <= FRONT_SCAN;
          end
        end
        FRONT_SCAN: begin
          if (module_full[scan_module]) begin
            front_state <= FRONT_TOKEN;
          end else if (module_keys) begin
            scan_count <= module_count[scan_module];
            front_state <= FRONT_KEYS;
          end
          if (key_issue) begin
            keys_issued <= 5'd1;
          end
        end
        FRONT_KEYS: begin
          if (key_issue) begin
            keys_issued <= keys_issued + 5'd1;
          end
          if (key_return) begin
            keys_returned <= keys_returned + 5'd1;
          end
          if (launch) begin
            keys_issued <= '0;
            keys_returned <= '0;
          end
        end
        FRONT_DONE: begin
          if (drained) begin
            front_state <= FRONT_END;
          end
        end
        FRONT_END: begin
          if (token_valid && token_ready) begin
            front_state <= FRONT_IDLE;
          end
        end
        default: begin
        end
      endcase

      if (module_finished) begin
        if (scan_module == 4'(N_MODULES - 1)) begin
          front_state <= FRONT_DONE;
        end else begin
          scan_module <= scan_module + 4'd1;
          front_state <= FRONT_SCAN;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_return) begin
      input_key[keys_returned[3:0]] <= read_data[ROI_BITS-1 -: 10];
    end
  end

  // tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_end <= 1'b0;
      token_module <= '0;
    end else if (token_valid && token_ready) begin
      token_valid <= 1'b0;
    end else if (front_state == FRONT_SCAN && module_full[scan_module]) begin
      token_valid <= 1'b1;
      token_end <= 1'b0;
      token_module <= scan_module;
    end else if (front_state == FRONT_DONE && drained) begin
      token_valid <= 1'b1;
      token_end <= 1'b1;
    end
  end

  // bitonic network folded onto the lane registers, one layer a cycle
  //   layer     0  1  2  3  4  5  6  7  8  9
  //   size      2  4  4  8  8  8 16 16 16 16
  //   distance  1  2  1  4  2  1  8  4  2  1
  assign distance[0] = layer[0] | layer[2] | layer[5] | layer[9];
  assign distance[1] = layer[1] | layer[4] | layer[8];
  assign distance[2] = layer[3] | layer[7];
  assign distance[3] = layer[6];
  assign size_2 = layer[0];
  assign size_4 = layer[1] | layer[2];
  assign size_8 = layer[3] | layer[4] | layer[5];

  for (genvar d = 0; d < DISTANCES; d++) begin : g_distance
    for (genvar p = 0; p < LANES / 2; p++) begin : g_pair
      localparam int LOWER = ((p >> d) << (d + 1)) | (p & ((1 << d) - 1));

      assign greater[d][p] = lane_key[LOWER] > lane_key[LOWER + (1 << d)];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam logic [3:0] LANE = 4'(i);

    logic                 descending;
    logic [DISTANCES-1:0] pair_greater;

    // the upper half of a merge block sorts downward until the last merge
    assign descending = (size_2 & LANE[1]) | (size_4 & LANE[2]) | (size_8 & LANE[3]);

    for (genvar d = 0; d < DISTANCES; d++) begin : g_pick
      localparam int PAIR = ((i >> (d + 1)) << d) | (i & ((1 << d) - 1));

      assign pair_greater[d] = greater[d][PAIR];
    end

    assign swap[i] = descending ^ (|(distance & pair_greater));

    always_comb begin
      partner_key[i] = '0;
      partner_index[i] = '0;
      for (int d = 0; d < DISTANCES; d++) begin
        partner_key[i] |= {10{distance[d]}} & lane_key[i ^ (1 << d)];
        partner_index[i] |= {4{distance[d]}} & lane_index[i ^ (1 << d)];
      end
    end
  end

  // unused lanes get the pad key, above every clipped row start
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (launch) begin
        lane_key[i] <= (5'(i) < scan_count) ? input_key[i] : KEY_PAD;
        lane_index[i] <= 4'(i);
      end else if (bank_state == BANK_SORT && swap[i]) begin
        lane_key[i] <= partner_key[i];
        lane_index[i] <= partner_index[i];
      end
    end
  end

  // sort bank and dispatch
  assign free_engines = engine_enable & engine_idle;
  assign first_free = free_engines & (~free_engines + 1'b1);
  assign dispatch = bank_state == BANK_WAIT && free_engines != '0;
  assign back_read = dispatch || bank_state == BANK_READ;
  assign last_back_read = back_read && 5'(read_position) == bank_count - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state <= BANK_EMPTY;
      layer <= '0;
      bank_module <= '0;
      bank_count <= '0;
      read_position <= '0;
      load_engine <= '0;
      engine_start <= '0;
      job_module <= '0;
      job_count <= '0;
    end else begin
      engine_start <= '0;
      if (back_read) begin
        read_position <= read_position + 4'd1;
      end
      case (bank_state)
        BANK_EMPTY: begin
          if (launch) begin
            layer <= LAYERS'(1);
            bank_module <= scan_module;
            bank_count <= scan_count;
            read_position <= '0;
            bank_state <= BANK_SORT;
          end
        end
        BANK_SORT: begin
          layer <= layer << 1;
          if (layer[LAYERS-1]) begin
            bank_state <= BANK_WAIT;
          end
        end
        BANK_WAIT: begin
          if (dispatch) begin
            engine_start <= first_free;
            load_engine <= first_free;
            job_module <= bank_module;
            job_count <= bank_count;
            if (last_back_read) begin
              bank_state <= BANK_EMPTY;
            end else begin
              bank_state <= BANK_READ;
            end
          end
        end
        BANK_READ: begin
          if (last_back_read) begin
            bank_state <= BANK_EMPTY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // bucket read port, readbacks first
  assign back_pending = read_back | (|back_return);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
      read_back <= 1'b0;
      read_address <= '0;
      back_return <= '0;
    end else begin
      read <= back_read || key_issue;
      read_back <= back_read;
      back_return <= {back_return[1:0], read_back};
      if (back_read) begin
        read_address <= {bank_module, lane_index[read_position]};
      end else if (key_issue) begin
        read_address <= {scan_module, keys_issued[3:0]};
      end
    end
  end

  // engine load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_load <= '0;
    end else begin
      engine_load <= (read_valid && back_return[2]) ? load_engine : '0;
      assert (!back_return[2] || read_valid);
      assert (!key_return || (front_state == FRONT_KEYS && keys_returned != scan_count));
      assert (!dispatch || !back_pending);
      assert ((engine_start & (engine_start - 1'b1)) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && back_return[2]) begin
      job_roi <= read_data;
    end
  end

endmodule
