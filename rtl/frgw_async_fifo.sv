// Dual-clock FIFO with Gray-coded pointers.
module frgw_async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 8
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;
  localparam logic [PTR_W-1:0] FULL_FLIP = PTR_W'(3) << (PTR_W - 2);  // Gray full: top two bits inverted

  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_next;
  logic [PTR_W-1:0] wr_gray_at_rd;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_gray_next;
  logic [PTR_W-1:0] rd_gray_at_wr;
  logic             push;
  logic             pop;
  logic [WIDTH-1:0] words [DEPTH];

  // WRITE POINTER
  assign push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + PTR_W'(push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  frgw_sync #(
    .WIDTH(PTR_W)
  ) u_rd_ptr_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_at_wr)
  );

  // wr_ready is registered and resets to 0, so nothing is taken during reset.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_ready <= wr_gray_next != (rd_gray_at_wr ^ FULL_FLIP);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    frgw_clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (push && wr_bin[ADDR_W-1:0] == ADDR_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign words[i] = word;
  end

  // READ POINTER
  assign pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + PTR_W'(pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  frgw_sync #(
    .WIDTH(PTR_W)
  ) u_wr_ptr_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_valid <= rd_gray_next != wr_gray_at_rd;
    end
  end

  // The word is stable here because the write pointer that covers it
  // has passed the synchronizer.
  assign rd_data = words[rd_bin[ADDR_W-1:0]];

endmodule
