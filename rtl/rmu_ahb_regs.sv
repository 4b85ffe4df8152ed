module rmu_ahb_regs
  import rmu_pkg::*;
(
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     rst_cross_n,

  input  logic                     hsel,
  input  logic [11:0]              haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     hready,
  output logic                     hreadyout,
  output logic [31:0]              hrdata,
  output logic                     hresp,

  output logic                     config_request,
  output logic [CONFIG_BITS-1:0]   config_copy,
  input  logic                     config_acknowledge,

  output logic                     snapshot_request,
  input  logic                     snapshot_acknowledge,
  input  logic [32*N_COUNTERS-1:0] snapshot,

  input  logic [4:0]               log_write_pointer,
  output logic [4:0]               log_read_pointer,
  output logic [3:0]               log_read_address,
  input  logic [31:0]              log_read_data
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_LINK_ENABLE = 10'h001;
  localparam logic [9:0] ADDRESS_ENGINE_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h005;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h008;
  localparam logic [9:0] ADDRESS_LOG_DATA = 10'h018;

  // interface revision 2
  localparam logic [31:0] ID_VALUE = 32'h524D_5502;
  localparam logic [N_ENGINES-1:0] ENGINES_ALL = '1;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {TIMEOUT_RESET, 8'(ENGINES_ALL), 4'hF};

  logic                   selected;
  logic                   word_access;
  logic                   read_access;
  logic                   write_access;
  logic                   register_write;
  logic                   access_error;
  logic [9:0]             word_address;
  logic [31:0]            read_value;

  logic                   write_link_enable;
  logic                   write_engine_enable;
  logic                   write_timeout;
  logic [N_LINKS-1:0]     link_enable;
  logic [N_ENGINES-1:0]   engine_enable;
  logic [15:0]            timeout;
  logic [N_LINKS-1:0]     link_enable_view;
  logic [N_ENGINES-1:0]   engine_enable_view;
  logic [15:0]            timeout_view;

  logic [CONFIG_BITS-1:0] config_registers;
  logic                   config_acknowledge_sync;
  logic                   copy_needed;
  logic                   copy_waiting;
  logic                   config_changed;

  logic                   snapshot_acknowledge_sync;
  logic                   snapshot_seen;
  logic [31:0]            counter_copy [N_COUNTERS];

  logic [4:0]             write_pointer_sync;
  logic [4:0]             write_binary_sync;
  logic [4:0]             read_binary;
  logic [4:0]             read_next;
  logic [4:0]             log_waiting;
  logic                   log_empty;
  logic                   log_pop;

  // address phase
  assign selected = hsel & hready & htrans[1];
  assign word_access = hsize == 3'd2 && haddr[1:0] == 2'd0;
  assign read_access = selected & word_access & ~hwrite;
  assign write_access = selected & word_access & hwrite;
  assign word_address = haddr[11:2];
  // a word write is taken only by the three RW registers; any other selected word write
  // errs like an access of another size, and has no effect
  assign register_write = word_address == ADDRESS_LINK_ENABLE || word_address == ADDRESS_ENGINE_ENABLE
    || word_address == ADDRESS_TIMEOUT;
  assign access_error = selected && (!word_access || (hwrite && !register_write));

  // an error takes two cycles, and the bus holds hready low through the first
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (access_error) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp <= ~hreadyout;
    end
  end

  // writes land in the data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_link_enable <= 1'b0;
      write_engine_enable <= 1'b0;
      write_timeout <= 1'b0;
    end else begin
      write_link_enable <= write_access && word_address == ADDRESS_LINK_ENABLE;
      write_engine_enable <= write_access && word_address == ADDRESS_ENGINE_ENABLE;
      write_timeout <= write_access && word_address == ADDRESS_TIMEOUT;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      link_enable <= '1;
      engine_enable <= '1;
      timeout <= TIMEOUT_RESET;
    end else begin
      if (write_link_enable) begin
        link_enable <= hwdata[N_LINKS-1:0];
      end
      if (write_engine_enable) begin
        engine_enable <= hwdata[N_ENGINES-1:0];
      end
      if (write_timeout) begin
        timeout <= hwdata[15:0];
      end
    end
  end

  // a read right behind a write to the same register sees the new value
  assign link_enable_view = write_link_enable ? hwdata[N_LINKS-1:0] : link_enable;
  assign engine_enable_view = write_engine_enable ? hwdata[N_ENGINES-1:0] : engine_enable;
  assign timeout_view = write_timeout ? hwdata[15:0] : timeout;

  // reads are registered in the address phase
  always_comb begin
    read_value = '0;
    case (word_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_LINK_ENABLE: read_value = 32'(link_enable_view);
      ADDRESS_ENGINE_ENABLE: read_value = 32'(engine_enable_view);
      ADDRESS_TIMEOUT: read_value = 32'(timeout_view);
      ADDRESS_STATUS: read_value = {19'd0, log_waiting, 6'd0, config_changed, copy_waiting};
      ADDRESS_CONFIG: read_value = 32'(N_ENGINES);
      ADDRESS_LOG_DATA: read_value = log_empty ? 32'd0 : log_read_data;
      default: begin
      end
    endcase
    for (int k = 0; k < N_COUNTERS; k++) begin
      if (word_address == ADDRESS_COUNTERS + 10'(k)) begin
        read_value = counter_copy[k];
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_access ? read_value : 32'd0;
    end
  end

  // configuration copy
  rmu_sync u_sync_config_acknowledge (
    .clk   (hclk),
    .rst_n (rst_cross_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  assign config_registers = {timeout, 8'(engine_enable), link_enable};
  assign config_changed = config_registers != config_copy;
  assign copy_waiting = config_request != config_acknowledge_sync;

  always_ff @(posedge hclk or negedge rst_cross_n) begin
    if (!rst_cross_n) begin
      config_request <= 1'b0;
      config_copy <= CONFIG_RESET;
      copy_needed <= 1'b1;
    end else if (!copy_waiting && (copy_needed || config_changed)) begin
      config_request <= ~config_request;
      config_copy <= config_registers;
      copy_needed <= 1'b0;
    end
  end

  // counter snapshots, requested again as soon as one arrives
  rmu_sync u_sync_snapshot_acknowledge (
    .clk   (hclk),
    .rst_n (rst_cross_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  always_ff @(posedge hclk or negedge rst_cross_n) begin
    if (!rst_cross_n) begin
      snapshot_request <= 1'b0;
      snapshot_seen <= 1'b0;
      for (int k = 0; k < N_COUNTERS; k++) begin
        counter_copy[k] <= '0;
      end
    end else begin
      snapshot_seen <= snapshot_acknowledge_sync;
      if (snapshot_acknowledge_sync == snapshot_request) begin
        snapshot_request <= ~snapshot_request;
      end
      if (snapshot_acknowledge_sync != snapshot_seen) begin
        for (int k = 0; k < N_COUNTERS; k++) begin
          counter_copy[k] <= snapshot[32*k +: 32];
        end
      end
    end
  end

  // log read side
  rmu_sync #(
    .WIDTH (5)
  ) u_sync_log_write_pointer (
    .clk   (hclk),
    .rst_n (rst_cross_n),
    .d     (log_write_pointer),
    .q     (write_pointer_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_binary_sync[i] = ^(write_pointer_sync >> i);
    end
  end

  assign log_empty = log_read_pointer == write_pointer_sync;
  assign log_waiting = write_binary_sync - read_binary;
  assign log_pop = read_access && word_address == ADDRESS_LOG_DATA && !log_empty;
  assign read_next = read_binary + 5'd1;
  assign log_read_address = read_binary[3:0];

  always_ff @(posedge hclk or negedge rst_cross_n) begin
    if (!rst_cross_n) begin
      read_binary <= '0;
      log_read_pointer <= '0;
    end else if (log_pop) begin
      read_binary <= read_next;
      log_read_pointer <= read_next ^ (read_next >> 1);
    end
  end

endmodule
