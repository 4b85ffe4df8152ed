module segre_rmu
  import rmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] link0_data,
  input  logic        link0_valid,
  output logic        link0_ready,
  input  logic [63:0] link1_data,
  input  logic        link1_valid,
  output logic        link1_ready,
  input  logic [63:0] link2_data,
  input  logic        link2_valid,
  output logic        link2_ready,
  input  logic [63:0] link3_data,
  input  logic        link3_valid,
  output logic        link3_ready,

  output logic [63:0] merged_data,
  output logic        merged_valid,
  input  logic        merged_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic rst_core_n;
  logic rst_cross_clk_n;
  logic rst_cross_hclk_n;
  logic rst_cross_raw_n;
  logic rst_cross_clk_raw_n;
  logic fabric_released;

  assign rst_cross_raw_n = rst_n & hresetn;

  // the clk side sees the fabric reset through an hclk register, so its
  // release is an ordinary hclk to clk crossing and not the hresetn port budget
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_released <= 1'b0;
    end else begin
      fabric_released <= 1'b1;
    end
  end

  // in scan_mode the register shifts, so only rst_n may reset the crossing
  assign rst_cross_clk_raw_n = rst_n & (fabric_released | scan_mode);

  rmu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  rmu_reset_sync u_cross_reset_clk (
    .clk       (clk),
    .rst_in_n  (rst_cross_clk_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cross_clk_n)
  );

  rmu_reset_sync u_cross_reset_hclk (
    .clk       (hclk),
    .rst_in_n  (rst_cross_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cross_hclk_n)
  );

  // core configuration shadow
  logic                 config_valid;
  logic [N_LINKS-1:0]   config_link_enable;
  logic [7:0]           config_engine_enable;
  logic [15:0]          config_timeout;

  // link ports as arrays
  logic [63:0] link_data [N_LINKS];
  logic [N_LINKS-1:0] link_valid;
  logic [N_LINKS-1:0] link_ready;

  assign link_data[0] = link0_data;
  assign link_data[1] = link1_data;
  assign link_data[2] = link2_data;
  assign link_data[3] = link3_data;
  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link0_ready = link_ready[0];
  assign link1_ready = link_ready[1];
  assign link2_ready = link_ready[2];
  assign link3_ready = link_ready[3];

  // link buffers and clippers
  logic [N_LINKS-1:0] link_flush;
  logic [N_LINKS-1:0] link_active;
  logic [N_LINKS-1:0] buffer_valid;
  logic [N_LINKS-1:0] buffer_ready;
  logic [63:0]        buffer_data [N_LINKS];
  logic [N_LINKS-1:0] clip_valid;
  logic [N_LINKS-1:0] clip_ready;
  logic [7:0]         clip_tag [N_LINKS];
  logic [3:0]         clip_module [N_LINKS];
  logic [N_LINKS-1:0] clip_end;
  logic [N_LINKS-1:0] clip_drop;
  logic [ROI_BITS-1:0] clip_roi [N_LINKS];

  for (genvar i = 0; i < N_LINKS; i++) begin : g_link
    logic clk_link;
    logic buffer_active;

    rmu_clock_gate u_gate (
      .clk     (clk),
      .enable  (link_valid[i] | link_active[i] | link_flush[i]),
      .scan_en (scan_en),
      .clk_out (clk_link)
    );

    rmu_link_buffer u_link_buffer (
      .clk       (clk_link),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .flush     (link_flush[i]),
      .in_data   (link_data[i]),
      .in_valid  (link_valid[i]),
      .in_ready  (link_ready[i]),
      .out_data  (buffer_data[i]),
      .out_valid (buffer_valid[i]),
      .out_ready (buffer_ready[i]),
      .active    (buffer_active)
    );

    rmu_clipper u_clipper (
      .clk        (clk_link),
      .rst_n      (rst_core_n),
      .in_data    (buffer_data[i]),
      .in_valid   (buffer_valid[i]),
      .in_ready   (buffer_ready[i]),
      .out_valid  (clip_valid[i]),
      .out_ready  (clip_ready[i]),
      .out_tag    (clip_tag[i]),
      .out_module (clip_module[i]),
      .out_end    (clip_end[i]),
      .out_drop   (clip_drop[i]),
      .out_roi    (clip_roi[i])
    );

    assign link_active[i] = buffer_active | clip_valid[i];
  end

  // bucket writer
  logic                 bucket_write;
  logic [7:0]           bucket_write_address;
  logic [ROI_BITS-1:0]  bucket_write_data;
  logic                 closed_valid;
  logic                 closed_ready;
  logic [7:0]           closed_tag;
  logic [5*N_MODULES-1:0] closed_counts;
  logic [N_MODULES-1:0] closed_full;

  logic                 count_event;
  logic                 count_roi;
  logic [2:0]           count_clip_drops;
  logic                 count_overflow_drop;
  logic                 count_tag_ahead;
  logic                 count_tag_behind;
  logic [2:0]           count_discards;
  logic                 count_timeout;
  logic                 log_valid;
  logic [31:0]          log_data;

  rmu_bucket_writer u_bucket_writer (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .config_valid        (config_valid),
    .config_link_enable  (config_link_enable),
    .config_timeout      (config_timeout),
    .in_valid            (clip_valid),
    .in_ready            (clip_ready),
    .in_tag              (clip_tag),
    .in_module           (clip_module),
    .in_end              (clip_end),
    .in_drop             (clip_drop),
    .in_roi              (clip_roi),
    .flush               (link_flush),
    .write               (bucket_write),
    .write_address       (bucket_write_address),
    .write_data          (bucket_write_data),
    .closed_valid        (closed_valid),
    .closed_ready        (closed_ready),
    .closed_tag          (closed_tag),
    .closed_counts       (closed_counts),
    .closed_full         (closed_full),
    .count_event         (count_event),
    .count_roi           (count_roi),
    .count_clip_drops    (count_clip_drops),
    .count_overflow_drop (count_overflow_drop),
    .count_tag_ahead     (count_tag_ahead),
    .count_tag_behind    (count_tag_behind),
    .count_discards      (count_discards),
    .count_timeout       (count_timeout),
    .log_valid           (log_valid),
    .log_data            (log_data)
  );

  // bucket store
  logic                 bucket_read;
  logic [7:0]           bucket_read_address;
  logic                 bucket_read_valid;
  logic [ROI_BITS-1:0]  bucket_read_data;
  logic                 bucket_swap;

  assign bucket_swap = closed_valid & closed_ready;

  rmu_bucket_store u_bucket_store (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .swap          (bucket_swap),
    .write         (bucket_write),
    .write_address (bucket_write_address),
    .write_data    (bucket_write_data),
    .read          (bucket_read),
    .read_address  (bucket_read_address),
    .read_valid    (bucket_read_valid),
    .read_data     (bucket_read_data)
  );

  // sorter and dispatcher
  logic                 clk_sorter;
  logic                 sorter_active;
  logic [N_ENGINES-1:0] engine_idle;
  logic [N_ENGINES-1:0] engine_busy;
  logic [N_ENGINES-1:0] engine_start;
  logic [N_ENGINES-1:0] engine_load;
  logic [7:0]           job_tag;
  logic [3:0]           job_module;
  logic [4:0]           job_count;
  logic [ROI_BITS-1:0]  job_roi;
  logic                 token_valid;
  logic                 token_ready;
  logic                 token_end;
  logic [7:0]           token_tag;
  logic [3:0]           token_module;

  rmu_clock_gate u_sorter_gate (
    .clk     (clk),
    .enable  (sorter_active | closed_valid),
    .scan_en (scan_en),
    .clk_out (clk_sorter)
  );

  rmu_sorter u_sorter (
    .clk            (clk_sorter),
    .rst_n          (rst_core_n),
    .event_valid    (closed_valid),
    .event_ready    (closed_ready),
    .event_tag      (closed_tag),
    .event_counts   (closed_counts),
    .event_full     (closed_full),
    .read           (bucket_read),
    .read_address   (bucket_read_address),
    .read_valid     (bucket_read_valid),
    .read_data      (bucket_read_data),
    .engine_enable  (config_engine_enable[N_ENGINES-1:0]),
    .engine_idle    (engine_idle),
    .engine_start   (engine_start),
    .engine_load    (engine_load),
    .job_tag        (job_tag),
    .job_module     (job_module),
    .job_count      (job_count),
    .job_roi        (job_roi),
    .token_valid    (token_valid),
    .token_ready    (token_ready),
    .token_end      (token_end),
    .token_tag      (token_tag),
    .token_module   (token_module),
    .active         (sorter_active)
  );

  // sweep engines
  logic [N_ENGINES-1:0] rectangle_valid;
  logic [N_ENGINES-1:0] rectangle_ready;
  logic [ROI_BITS-1:0]  rectangle_data [N_ENGINES];
  logic [7:0]           engine_tag [N_ENGINES];
  logic [3:0]           engine_module [N_ENGINES];
  logic [N_ENGINES-1:0] engine_done;
  logic [15:0]          engine_cycles [N_ENGINES];

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    logic clk_engine;

    rmu_clock_gate u_gate (
      .clk     (clk),
      .enable  (engine_busy[e] | engine_start[e] | ~engine_idle[e]),
      .scan_en (scan_en),
      .clk_out (clk_engine)
    );

    rmu_sweep_engine u_sweep_engine (
      .clk             (clk_engine),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .start           (engine_start[e]),
      .load            (engine_load[e]),
      .job_tag         (job_tag),
      .job_module      (job_module),
      .job_count       (job_count),
      .job_roi         (job_roi),
      .idle            (engine_idle[e]),
      .busy            (engine_busy[e]),
      .tag             (engine_tag[e]),
      .module_number   (engine_module[e]),
      .rectangle_valid (rectangle_valid[e]),
      .rectangle_ready (rectangle_ready[e]),
      .rectangle       (rectangle_data[e]),
      .done            (engine_done[e]),
      .cycles          (engine_cycles[e])
    );
  end

  // output merge and output fifo
  logic        clk_output;
  logic        merge_active;
  logic        fifo_active;
  logic        output_valid;
  logic        output_ready;
  logic [63:0] output_data;
  logic        count_rectangle;

  rmu_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (merge_active | fifo_active | token_valid | (|rectangle_valid)),
    .scan_en (scan_en),
    .clk_out (clk_output)
  );

  rmu_output_merge u_output_merge (
    .clk             (clk_output),
    .rst_n           (rst_core_n),
    .rectangle_valid (rectangle_valid),
    .rectangle_ready (rectangle_ready),
    .rectangle       (rectangle_data),
    .engine_busy     (engine_busy),
    .engine_tag      (engine_tag),
    .engine_module   (engine_module),
    .token_valid     (token_valid),
    .token_ready     (token_ready),
    .token_end       (token_end),
    .token_tag       (token_tag),
    .token_module    (token_module),
    .out_valid       (output_valid),
    .out_ready       (output_ready),
    .out_data        (output_data),
    .count_rectangle (count_rectangle),
    .active          (merge_active)
  );

  rmu_output_fifo u_output_fifo (
    .clk       (clk_output),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .in_data   (output_data),
    .in_valid  (output_valid),
    .in_ready  (output_ready),
    .out_data  (merged_data),
    .out_valid (merged_valid),
    .out_ready (merged_ready),
    .active    (fifo_active)
  );

  // statistics and core side of the crossings
  logic                     config_request;
  logic [CONFIG_BITS-1:0]   config_copy;
  logic                     config_acknowledge;
  logic                     snapshot_request;
  logic                     snapshot_acknowledge;
  logic [32*N_COUNTERS-1:0] snapshot;
  logic [4:0]               log_write_pointer;
  logic [4:0]               log_read_pointer;
  logic [3:0]               log_read_address;
  logic [31:0]              log_read_data;

  rmu_stats u_stats (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .rst_cross_n          (rst_cross_clk_n),
    .scan_en              (scan_en),
    .count_event          (count_event),
    .count_roi            (count_roi),
    .count_clip_drops     (count_clip_drops),
    .count_overflow_drop  (count_overflow_drop),
    .count_tag_ahead      (count_tag_ahead),
    .count_tag_behind     (count_tag_behind),
    .count_discards       (count_discards),
    .count_timeout        (count_timeout),
    .count_rectangle      (count_rectangle),
    .engine_done          (engine_done),
    .engine_cycles        (engine_cycles),
    .log_valid            (log_valid),
    .log_data             (log_data),
    .config_request       (config_request),
    .config_copy          (config_copy),
    .config_acknowledge   (config_acknowledge),
    .config_valid         (config_valid),
    .config_link_enable   (config_link_enable),
    .config_engine_enable (config_engine_enable),
    .config_timeout       (config_timeout),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .log_write_pointer    (log_write_pointer),
    .log_read_pointer     (log_read_pointer),
    .log_read_address     (log_read_address),
    .log_read_data        (log_read_data)
  );

  // ahb-lite slave and registers
  rmu_ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .rst_cross_n          (rst_cross_hclk_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hrdata               (hrdata),
    .hresp                (hresp),
    .config_request       (config_request),
    .config_copy          (config_copy),
    .config_acknowledge   (config_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .log_write_pointer    (log_write_pointer),
    .log_read_pointer     (log_read_pointer),
    .log_read_address     (log_read_address),
    .log_read_data        (log_read_data)
  );

endmodule
