module rmu_bucket_store
  import rmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                swap,

  input  logic                write,
  input  logic [7:0]          write_address,
  input  logic [ROI_BITS-1:0] write_data,

  input  logic                read,
  input  logic [7:0]          read_address,
  output logic                read_valid,
  output logic [ROI_BITS-1:0] read_data
);

  localparam int PAD_BITS = 64 - ROI_BITS;

  logic                filling;
  logic [1:0]          bank_filling;
  logic [1:0]          request_enable;
  logic [1:0]          request_write;
  logic [7:0]          request_address [2];
  logic [ROI_BITS-1:0] request_data [2];
  logic [1:0]          returning;
  logic [ROI_BITS-1:0] capture [2];
  logic                captured_bank;

  // the macros are 64 bits wide and only the roi bits are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         bank_read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */

  // filling bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (swap) begin
      filling <= ~filling;
    end
  end

  assign bank_filling = {filling, ~filling};

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= '0;
      request_write <= '0;
      returning <= '0;
      captured_bank <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        request_enable[b] <= bank_filling[b] ? write : read;
        request_write[b] <= bank_filling[b];
        returning[b] <= request_enable[b] & ~request_write[b];
      end
      captured_bank <= returning[1];
      read_valid <= |returning;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_filling[b] && write) begin
        request_address[b] <= write_address;
        request_data[b] <= write_data;
      end
      if (!bank_filling[b] && read) begin
        request_address[b] <= read_address;
      end
    end
  end

  // banks
  rmu_sram_256x64 u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (request_enable[0]),
    .write      (request_write[0]),
    .address    (request_address[0]),
    .write_data ({{PAD_BITS{1'b0}}, request_data[0]}),
    .read_data  (bank_read_data[0])
  );

  rmu_sram_256x64 u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (request_enable[1]),
    .write      (request_write[1]),
    .address    (request_address[1]),
    .write_data ({{PAD_BITS{1'b0}}, request_data[1]}),
    .read_data  (bank_read_data[1])
  );

  // capture at the macro outputs
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (returning[b]) begin
        capture[b] <= bank_read_data[b][ROI_BITS-1:0];
      end
    end
  end

  assign read_data = captured_bank ? capture[1] : capture[0];

endmodule
