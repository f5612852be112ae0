// Routing-table lookup for the two receive writers and fabric ingress.
module frgw_route (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  lk_req,            // 0 rx writer A, 1 rx writer B, 2 fabric ingress
  input  logic [56:0] lk_key,            // 3 x 19, requester i at [19*i +: 19]
  output logic [2:0]  lk_gnt,
  output logic [2:0]  lk_resp,           // pulse to the requester whose result is on the result bus
  output logic        lk_hit,
  output logic [1:0]  lk_dest_kind,
  output logic [10:0] lk_dest_slot,
  output logic [8:0]  lk_buf_base,
  output logic [6:0]  lk_buf_size,
  output logic [8:0]  lk_index,
  output logic        w0_req,
  input  logic        w0_gnt,
  output logic [7:0]  w0_addr,
  input  logic [63:0] w0_rdata,          // raw
  output logic        w1_req,
  input  logic        w1_gnt,
  output logic [7:0]  w1_addr,
  input  logic [63:0] w1_rdata,
  input  logic        counter_clear,
  output logic [15:0] cnt_route_miss,
  output logic [15:0] cnt_ingress_miss
);

  import frgw_pkg::*;

  localparam int FIELDS_W = 29;          // dest kind, dest slot, buffer base, buffer size

  // REQUEST ARBITER
  // Round robin: the requester after the last one granted comes first.
  logic [1:0]  rr_first;
  logic        grant_any;
  logic [1:0]  grant_id;
  logic        read_valid;
  logic        read_advance;
  logic        read_free;
  logic [1:0]  rotated;                  // first two requests in round-robin order
  logic [1:0]  offset;
  logic [2:0]  position;

  assign rotated = (rr_first == 2'd1) ? {lk_req[2], lk_req[1]}
                 : (rr_first == 2'd2) ? {lk_req[0], lk_req[2]}
                 : {lk_req[1], lk_req[0]};
  assign offset = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : 2'd2;
  assign grant_any = |lk_req;
  assign position = {1'b0, rr_first} + {1'b0, offset};
  assign grant_id = (position >= 3'd3) ? 2'(position - 3'd3) : position[1:0];

  assign read_advance = read_valid & w0_gnt & w1_gnt;
  assign read_free = ~read_valid | read_advance;

  always_comb begin
    lk_gnt = '0;
    lk_gnt[grant_id] = grant_any & read_free;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_first <= 2'd0;
    end else if (grant_any & read_free) begin
      rr_first <= (grant_id == 2'd2) ? 2'd0 : grant_id + 2'd1;
    end
  end

  // READ STAGE
  logic [KEY_W-1:0] grant_key;
  logic [KEY_W-1:0] read_key;
  logic [7:0]       read_set;
  logic [1:0]       read_id;
  logic             read_load;
  logic             read_clk;

  assign grant_key = lk_key[KEY_W*grant_id +: KEY_W];
  assign read_load = grant_any & read_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_free) begin
      read_valid <= grant_any;
    end
  end

  frgw_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_key <= '0;
      read_set <= '0;
      read_id <= '0;
    end else begin
      read_key <= grant_key;
      read_set <= route_set(grant_key[18], grant_key[17], grant_key[16:6], grant_key[5:0]);
      read_id <= grant_id;
    end
  end

  // Both ways are requested together and re-read together if either is refused.
  assign w0_req = read_valid;
  assign w1_req = read_valid;
  assign w0_addr = read_set;
  assign w1_addr = read_set;

  // COMPARE STAGE
  logic             compare_valid;
  logic [KEY_W-1:0] compare_key;
  logic [7:0]       compare_set;
  logic [1:0]       compare_id;
  logic             compare_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_advance;
    end
  end

  frgw_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (read_advance),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_key <= '0;
      compare_set <= '0;
      compare_id <= '0;
    end else begin
      compare_key <= read_key;
      compare_set <= read_set;
      compare_id <= read_id;
    end
  end

  // Tag compare on the raw macro outputs, the only logic allowed after a read.
  logic [1:0]  way_hit;
  logic [63:0] way_entry [2];

  assign way_entry[0] = w0_rdata;
  assign way_entry[1] = w1_rdata;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    logic [5:0] repeat_mask;
    logic       tag_match;
    logic       cycle_match;

    for (genvar b = 0; b < 6; b++) begin : g_mask
      assign repeat_mask[b] = way_entry[w][43:41] > 3'(b);
    end

    assign tag_match = way_entry[w][63]
                     & (way_entry[w][62] == compare_key[18])
                     & (way_entry[w][61] == compare_key[17])
                     & (way_entry[w][60:50] == compare_key[16:6]);
    assign cycle_match = ~|((way_entry[w][49:44] ^ compare_key[5:0]) & repeat_mask);
    assign way_hit[w] = tag_match & cycle_match;
  end

  // RESULT STAGE
  logic                result_valid;
  logic [1:0]          result_hit;
  logic [FIELDS_W-1:0] result_fields [2];
  logic [7:0]          result_set;
  logic [1:0]          result_id;
  logic                result_origin;
  logic                result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
    end
  end

  frgw_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (compare_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_hit <= '0;
      result_fields[0] <= '0;
      result_fields[1] <= '0;
      result_set <= '0;
      result_id <= '0;
      result_origin <= 1'b0;
    end else begin
      result_hit <= way_hit;
      result_fields[0] <= w0_rdata[40:12];
      result_fields[1] <= w1_rdata[40:12];
      result_set <= compare_set;
      result_id <= compare_id;
      result_origin <= compare_key[18];
    end
  end

  // RESPONSE
  // Way 0 wins when both ways hit.
  logic                result_way;
  logic [FIELDS_W-1:0] result_chosen;

  assign result_way = ~result_hit[0] & result_hit[1];
  assign result_chosen = result_way ? result_fields[1] : result_fields[0];

  always_comb begin
    lk_resp = '0;
    lk_resp[result_id] = result_valid;
  end

  assign lk_hit = |result_hit;
  assign lk_dest_kind = result_chosen[28:27];
  assign lk_dest_slot = result_chosen[26:16];
  assign lk_buf_base = result_chosen[15:7];
  assign lk_buf_size = result_chosen[6:0];
  assign lk_index = {result_way, result_set};

  // MISS COUNTERS
  logic [1:0]       miss_event;
  logic [1:0][15:0] miss_count;

  assign miss_event[0] = result_valid & ~|result_hit & ~result_origin;
  assign miss_event[1] = result_valid & ~|result_hit & result_origin;

  for (genvar k = 0; k < 2; k++) begin : g_miss
    logic        count_load;
    logic        count_clk;
    logic [15:0] count;

    assign count_load = counter_clear | (miss_event[k] & ~&count);

    frgw_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_load),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign miss_count[k] = count;
  end

  assign cnt_route_miss = miss_count[0];
  assign cnt_ingress_miss = miss_count[1];

endmodule
