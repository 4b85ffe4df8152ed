module rmu_stats
  import rmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_cross_n,
  input  logic                     scan_en,

  input  logic                     count_event,
  input  logic                     count_roi,
  input  logic [2:0]               count_clip_drops,
  input  logic                     count_overflow_drop,
  input  logic                     count_tag_ahead,
  input  logic                     count_tag_behind,
  input  logic [2:0]               count_discards,
  input  logic                     count_timeout,
  input  logic                     count_rectangle,
  input  logic [N_ENGINES-1:0]     engine_done,
  input  logic [15:0]              engine_cycles [N_ENGINES],

  input  logic                     log_valid,
  input  logic [31:0]              log_data,

  input  logic                     config_request,
  input  logic [CONFIG_BITS-1:0]   config_copy,
  output logic                     config_acknowledge,
  output logic                     config_valid,
  output logic [N_LINKS-1:0]       config_link_enable,
  output logic [7:0]               config_engine_enable,
  output logic [15:0]              config_timeout,

  input  logic                     snapshot_request,
  output logic                     snapshot_acknowledge,
  output logic [32*N_COUNTERS-1:0] snapshot,

  output logic [4:0]               log_write_pointer,
  input  logic [4:0]               log_read_pointer,
  input  logic [3:0]               log_read_address,
  output logic [31:0]              log_read_data
);

  localparam int LOG_ENTRIES = 16;

  // every counter but the last is a sum, the last is the longest module
  localparam int SUMS = N_COUNTERS - 1;

  logic [31:0]          counter [SUMS];
  logic [2:0]           increment [SUMS];
  logic [15:0]          done_cycles [N_ENGINES];
  logic [N_ENGINES-1:0] done_pending;
  logic [N_ENGINES-1:0] done_larger;
  logic [N_ENGINES-1:0] done_pick;
  logic [15:0]          cycles_max;
  logic [15:0]          picked_cycles;

  logic                 clk_count;
  logic                 clk_snapshot;
  logic                 count_any;
  logic                 increment_any;
  logic                 changed;

  logic                 config_request_sync;
  logic                 config_take;
  logic                 snapshot_request_sync;
  logic                 snapshot_take;

  logic [31:0]          log_entry [LOG_ENTRIES];
  logic [4:0]           write_binary;
  logic [4:0]           write_next;
  logic [4:0]           read_pointer_sync;
  logic                 log_full;
  logic                 log_write;

  // the counters' clock runs while a count input or a registered increment is not zero; with
  // both zero, every counter and increment would load its own value
  assign count_any = count_event | count_roi | (|count_clip_drops) | count_overflow_drop
                   | count_tag_ahead | count_tag_behind | (|count_discards) | count_timeout
                   | count_rectangle | (log_valid & log_full);

  always_comb begin
    increment_any = 1'b0;
    for (int k = 0; k < SUMS; k++) begin
      increment_any |= increment[k] != 3'd0;
    end
  end

  rmu_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_any | increment_any),
    .scan_en (scan_en),
    .clk_out (clk_count)
  );

  // count inputs, registered once
  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SUMS; k++) begin
        increment[k] <= '0;
      end
    end else begin
      increment[COUNT_EVENTS] <= {2'd0, count_event};
      increment[COUNT_ROIS] <= {2'd0, count_roi};
      increment[COUNT_CLIP_DROPS] <= count_clip_drops;
      increment[COUNT_OVERFLOW_DROPS] <= {2'd0, count_overflow_drop};
      increment[COUNT_TAG_AHEAD] <= {2'd0, count_tag_ahead};
      increment[COUNT_TAG_BEHIND] <= {2'd0, count_tag_behind};
      increment[COUNT_DISCARDS] <= count_discards;
      increment[COUNT_TIMEOUTS] <= {2'd0, count_timeout};
      increment[COUNT_RECTANGLES] <= {2'd0, count_rectangle};
      increment[COUNT_LOG_LOST] <= {2'd0, log_valid & log_full};
    end
  end

  // counters
  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SUMS; k++) begin
        counter[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SUMS; k++) begin
        counter[k] <= counter[k] + 32'(increment[k]);
      end
    end
  end

  // longest module, one engine a cycle; a larger value that waits is compared again
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_done
    assign done_larger[e] = done_pending[e] & (done_cycles[e] > cycles_max);
  end

  assign done_pick = done_larger & (~done_larger + 1'b1);

  always_comb begin
    picked_cycles = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      picked_cycles |= {16{done_pick[e]}} & done_cycles[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= '0;
      cycles_max <= '0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        if (engine_done[e]) begin
          done_pending[e] <= 1'b1;
        end else if (done_pick[e] || !done_larger[e]) begin
          done_pending[e] <= 1'b0;
        end
        assert (!(engine_done[e] && done_larger[e] && !done_pick[e]));
      end
      if (done_larger != '0) begin
        cycles_max <= picked_cycles;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N_ENGINES; e++) begin
      if (engine_done[e]) begin
        done_cycles[e] <= engine_cycles[e];
      end
    end
  end

  // configuration receive
  rmu_sync u_sync_config_request (
    .clk   (clk),
    .rst_n (rst_cross_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_take = config_request_sync != config_acknowledge;

  always_ff @(posedge clk or negedge rst_cross_n) begin
    if (!rst_cross_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_link_enable <= '1;
      config_engine_enable <= 8'((1 << N_ENGINES) - 1);
      config_timeout <= TIMEOUT_RESET;
    end else if (config_take) begin
      config_valid <= 1'b1;
      config_link_enable <= config_copy[N_LINKS-1:0];
      config_engine_enable <= config_copy[N_LINKS +: 8];
      config_timeout <= config_copy[CONFIG_BITS-1 -: 16];
    end
  end

  // counter snapshot
  rmu_sync u_sync_snapshot_request (
    .clk   (clk),
    .rst_n (rst_cross_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  // a request is answered once a counter or the longest module has changed since the last
  // snapshot, so that an idle block takes no copies; the copy held is then still exact
  assign snapshot_take = snapshot_request_sync != snapshot_acknowledge && changed;

  // the crossing reset follows either reset, and either one empties a side of the copy
  always_ff @(posedge clk or negedge rst_cross_n) begin
    if (!rst_cross_n) begin
      changed <= 1'b1;
    end else if (increment_any || done_larger != '0) begin
      changed <= 1'b1;
    end else if (snapshot_take) begin
      changed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_cross_n) begin
    if (!rst_cross_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  rmu_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_take),
    .scan_en (scan_en),
    .clk_out (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    for (int k = 0; k < SUMS; k++) begin
      snapshot[32*k +: 32] <= counter[k];
    end
    snapshot[32*COUNT_MODULE_CYCLES_MAX +: 32] <= {16'd0, cycles_max};
  end

  // log write side
  rmu_sync #(
    .WIDTH (5)
  ) u_sync_log_read_pointer (
    .clk   (clk),
    .rst_n (rst_cross_n),
    .d     (log_read_pointer),
    .q     (read_pointer_sync)
  );

  assign log_full = log_write_pointer == {~read_pointer_sync[4:3], read_pointer_sync[2:0]};
  assign log_write = log_valid & ~log_full;
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge clk or negedge rst_cross_n) begin
    if (!rst_cross_n) begin
      write_binary <= '0;
      log_write_pointer <= '0;
      for (int i = 0; i < LOG_ENTRIES; i++) begin
        log_entry[i] <= '0;
      end
    end else if (log_write) begin
      write_binary <= write_next;
      log_write_pointer <= write_next ^ (write_next >> 1);
      log_entry[write_binary[3:0]] <= log_data;
    end
  end

  assign log_read_data = log_entry[log_read_address];

endmodule
