// Microtick, macrotick and slot time base of the protocol core, with offset correction.
module frgw_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  micro_per_macro,
  input  logic [3:0]  tss_length,
  input  logic [9:0]  static_slot_length,
  input  logic [5:0]  action_point,
  input  logic [10:0] static_slots,
  input  logic [12:0] minislots,
  input  logic [5:0]  minislot_length,
  input  logic [4:0]  minislot_action_point,
  input  logic [13:0] cycle_length,
  input  logic [9:0]  symbol_window,
  input  logic [7:0]  offset_limit,
  input  logic [7:0]  decoding_correction,
  input  logic [1:0]  mode,              // 0 stopped, 1 listen, 2 running
  input  logic        start,
  input  logic        sync_node,
  input  logic        busy_a,
  input  logic        busy_b,
  input  logic        ref_edge_a,
  input  logic        ref_edge_b,
  input  logic        frame_valid_a,
  input  logic        frame_sync_a,
  input  logic        frame_startup_a,
  input  logic [10:0] frame_id_a,
  input  logic [5:0]  frame_cycle_a,
  input  logic        frame_in_slot_a,
  input  logic        frame_valid_b,
  input  logic        frame_sync_b,
  input  logic        frame_startup_b,
  input  logic [10:0] frame_id_b,
  input  logic [5:0]  frame_cycle_b,
  input  logic        frame_in_slot_b,
  output logic        macrotick_start,
  output logic        cycle_end,
  output logic [13:0] macrotick,
  output logic [1:0]  segment,
  output logic [10:0] slot_a,
  output logic [10:0] slot_b,
  output logic        static_ap,
  output logic        minislot_ap,
  output logic [21:0] dynamic_room,
  output logic        sync_received,
  output logic        startup_received,
  output logic        load_done,
  output logic [5:0]  load_cycle
);

  localparam logic [1:0] MODE_LISTEN = 2'd1;
  localparam logic [1:0] MODE_RUN = 2'd2;
  localparam logic [1:0] SEGMENT_STATIC = 2'd0;
  localparam logic [1:0] SEGMENT_DYNAMIC = 2'd1;
  localparam logic [1:0] SEGMENT_SYMBOL = 2'd2;
  localparam logic [1:0] SEGMENT_NIT = 2'd3;
  localparam logic [21:0] DYNAMIC_MARGIN = 22'd24;

  logic run;
  logic armed;
  logic integrating;
  logic arm;
  logic advance;

  assign run = (mode == MODE_RUN);

  // ================================================================ MICROTICK
  logic [8:0]  micro;
  logic [8:0]  micro_last;
  logic [8:0]  normal_last;
  logic [8:0]  arm_micro;
  logic        mt_end;
  logic signed [8:0] offset_left;
  logic signed [8:0] step;
  logic        nit_step;

  assign normal_last = {1'b0, micro_per_macro} - 9'd1;
  assign mt_end = (micro >= micro_last);

  // The reference edge lies (TSS + 2) bits plus the decoding correction after the
  // sender's action point, and the counter shows the value of the next cycle.
  assign arm_micro = {2'b00, tss_length + 4'd2, 3'b000} + {1'b0, decoding_correction} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      micro <= 9'd0;
      micro_last <= 9'd79;
    end else begin
      if (start) begin
        micro <= 9'd0;
      end else if (arm) begin
        micro <= arm_micro;
      end else if (mt_end) begin
        micro <= micro - micro_last;
      end else begin
        micro <= micro + 9'd1;
      end

      if (mt_end | start | arm) begin
        if (nit_step) begin
          micro_last <= normal_last + step;
        end else begin
          micro_last <= normal_last;
        end
      end
    end
  end

  // ================================================================ SCHEDULE
  logic [9:0]  segment_macrotick;
  logic [12:0] minislot;
  logic        last_of_cycle;
  logic        last_of_element;
  logic        action_point_next;
  logic        last_static;
  logic        last_minislot;
  logic [10:0] element_length;
  logic [5:0]  element_action_point;
  logic [1:0]  after_static;
  logic [1:0]  after_dynamic;
  logic        enter_nit;
  logic        enter_dynamic;
  logic        leave_dynamic;
  logic        first_minislot_end;
  logic        slot_begin;
  logic        load_apply;
  logic [13:0] load_product;
  logic [10:0] load_slot;

  assign advance = mt_end & (run | ((mode == MODE_LISTEN) & armed));

  always_comb begin
    case (segment)
      SEGMENT_STATIC: begin
        element_length = {1'b0, static_slot_length};
        element_action_point = action_point;
      end
      SEGMENT_DYNAMIC: begin
        element_length = {5'd0, minislot_length};
        element_action_point = {1'b0, minislot_action_point};
      end
      SEGMENT_SYMBOL: begin
        element_length = {1'b0, symbol_window};
        element_action_point = 6'd0;
      end
      default: begin
        element_length = 11'd0;
        element_action_point = 6'd0;
      end
    endcase
  end

  assign after_static = (minislots != 13'd0) ? SEGMENT_DYNAMIC : ((symbol_window != 10'd0) ? SEGMENT_SYMBOL : SEGMENT_NIT);
  assign after_dynamic = (symbol_window != 10'd0) ? SEGMENT_SYMBOL : SEGMENT_NIT;

  // COMPARES FOR THE NEXT MACROTICK
  // Every macrotick is two cycles or longer, so these settle before they are used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_of_cycle <= 1'b0;
      last_of_element <= 1'b0;
      action_point_next <= 1'b0;
      last_static <= 1'b0;
      last_minislot <= 1'b0;
    end else begin
      last_of_cycle <= ({1'b0, macrotick} + 15'd1) == {1'b0, cycle_length};
      last_of_element <= ({1'b0, segment_macrotick} + 11'd1) == element_length;
      action_point_next <= ({1'b0, segment_macrotick} + 11'd1) == {5'd0, element_action_point};
      last_static <= (slot_a == static_slots);
      last_minislot <= ({1'b0, minislot} + 14'd1) == {1'b0, minislots};
    end
  end

  assign enter_dynamic = advance & !last_of_cycle & (segment == SEGMENT_STATIC) & last_of_element & last_static &
                         (after_static == SEGMENT_DYNAMIC);
  assign leave_dynamic = advance & !last_of_cycle & (segment == SEGMENT_DYNAMIC) & last_of_element & last_minislot;
  assign first_minislot_end = advance & (segment == SEGMENT_DYNAMIC) & last_of_element & (minislot == 13'd0);
  assign enter_nit = advance & !last_of_cycle & (segment != SEGMENT_NIT) & last_of_element &
                     (((segment == SEGMENT_STATIC) & last_static & (after_static == SEGMENT_NIT)) |
                      ((segment == SEGMENT_DYNAMIC) & last_minislot & (after_dynamic == SEGMENT_NIT)) |
                      (segment == SEGMENT_SYMBOL));
  assign slot_begin = advance & (last_of_cycle | ((segment == SEGMENT_STATIC) & last_of_element & !last_static));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macrotick <= 14'd0;
      segment_macrotick <= 10'd0;
      segment <= SEGMENT_STATIC;
      minislot <= 13'd0;
      slot_a <= 11'd1;
      slot_b <= 11'd1;
    end else if (start) begin
      macrotick <= 14'd0;
      segment_macrotick <= 10'd0;
      segment <= SEGMENT_STATIC;
      minislot <= 13'd0;
      slot_a <= 11'd1;
      slot_b <= 11'd1;
    end else if (arm) begin
      macrotick <= {8'd0, action_point};
      segment_macrotick <= {4'd0, action_point};
      segment <= SEGMENT_STATIC;
      minislot <= 13'd0;
      slot_a <= 11'd1;
      slot_b <= 11'd1;
    end else if (load_apply) begin
      macrotick <= macrotick + load_product;
      slot_a <= slot_a + load_slot - 11'd1;
      slot_b <= slot_b + load_slot - 11'd1;
    end else if (advance) begin
      if (last_of_cycle) begin
        macrotick <= 14'd0;
        segment_macrotick <= 10'd0;
        segment <= SEGMENT_STATIC;
        minislot <= 13'd0;
        slot_a <= 11'd1;
        slot_b <= 11'd1;
      end else begin
        macrotick <= macrotick + 14'd1;
        if (!last_of_element) begin
          if (segment_macrotick != 10'h3FF) begin
            segment_macrotick <= segment_macrotick + 10'd1;
          end
        end else begin
          segment_macrotick <= 10'd0;
          case (segment)
            SEGMENT_STATIC: begin
              if (last_static) begin
                segment <= after_static;
                minislot <= 13'd0;
                if (after_static == SEGMENT_DYNAMIC) begin
                  slot_a <= slot_a + 11'd1;
                  slot_b <= slot_b + 11'd1;
                end
              end else begin
                slot_a <= slot_a + 11'd1;
                slot_b <= slot_b + 11'd1;
              end
            end
            SEGMENT_DYNAMIC: begin
              if (last_minislot) begin
                segment <= after_dynamic;
              end else begin
                minislot <= minislot + 13'd1;
                // a dynamic slot with a frame on it lasts until the channel is idle again
                if (!busy_a) begin
                  slot_a <= slot_a + 11'd1;
                end
                if (!busy_b) begin
                  slot_b <= slot_b + 11'd1;
                end
              end
            end
            default: begin
              segment <= SEGMENT_NIT;
            end
          endcase
        end
      end
    end
  end

  // PULSES AT THE FIRST CYCLE OF A MACROTICK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macrotick_start <= 1'b0;
      static_ap <= 1'b0;
      minislot_ap <= 1'b0;
    end else begin
      macrotick_start <= mt_end;
      static_ap <= advance & run & !last_of_cycle & (segment == SEGMENT_STATIC) & !last_of_element & action_point_next;
      minislot_ap <= advance & run & !last_of_cycle & (segment == SEGMENT_DYNAMIC) & !last_of_element & action_point_next;
    end
  end

  assign cycle_end = advance & run & last_of_cycle;

  // ================================================================ INTEGRATION
  // In listen the schedule is armed at every reference edge as if the frame were in
  // slot 1. A valid startup frame then moves it to its own slot by (ID - 1) static slots.
  logic [13:0] product_addend;
  logic [10:0] multiplier;
  logic        multiplying;
  logic        take_a;
  logic        take_b;
  logic        heard_a;
  logic        heard_b;

  assign arm = (mode == MODE_LISTEN) & !integrating & (ref_edge_a | ref_edge_b);
  assign heard_a = frame_valid_a & frame_sync_a & frame_startup_a;
  assign heard_b = frame_valid_b & frame_sync_b & frame_startup_b;
  assign take_a = (mode == MODE_LISTEN) & armed & !integrating & heard_a;
  assign take_b = (mode == MODE_LISTEN) & armed & !integrating & !heard_a & heard_b;
  assign load_apply = integrating & !multiplying & !load_done & !mt_end & (mode == MODE_LISTEN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      integrating <= 1'b0;
      multiplying <= 1'b0;
      load_done <= 1'b0;
      load_slot <= 11'd0;
      load_cycle <= 6'd0;
      load_product <= 14'd0;
      product_addend <= 14'd0;
      multiplier <= 11'd0;
    end else if (mode != MODE_LISTEN) begin
      armed <= 1'b0;
      integrating <= 1'b0;
      multiplying <= 1'b0;
      load_done <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
      end

      if (take_a | take_b) begin
        integrating <= 1'b1;
        multiplying <= 1'b1;
        load_slot <= take_a ? frame_id_a : frame_id_b;
        load_cycle <= take_a ? frame_cycle_a : frame_cycle_b;
        multiplier <= (take_a ? frame_id_a : frame_id_b) - 11'd1;
        product_addend <= {4'd0, static_slot_length};
        load_product <= 14'd0;
      end else if (multiplying) begin
        if (multiplier == 11'd0) begin
          multiplying <= 1'b0;
        end else begin
          if (multiplier[0]) begin
            load_product <= load_product + product_addend;
          end
          product_addend <= {product_addend[12:0], 1'b0};
          multiplier <= {1'b0, multiplier[10:1]};
        end
      end

      load_done <= load_apply;
    end
  end

  // ================================================================ OFFSET MEASUREMENT
  logic [15:0] slot_micro;
  logic        slot_micro_valid;
  logic [15:0] ap_micro;
  logic        ap_known;
  logic [15:0] expected;
  logic signed [16:0] deviation_a;
  logic signed [16:0] deviation_b;
  logic        deviation_valid_a;
  logic        deviation_valid_b;
  logic        within_a;
  logic        within_b;
  logic signed [16:0] limit;
  logic        measure_a;
  logic        measure_b;
  logic        confirm_a;
  logic        confirm_b;
  logic        measure_clk;
  logic        measure_enable;

  assign limit = {9'd0, offset_limit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_micro <= 16'd0;
      slot_micro_valid <= 1'b0;
      ap_micro <= 16'd0;
      ap_known <= 1'b0;
      expected <= 16'd0;
    end else begin
      if (slot_begin) begin
        slot_micro <= 16'd0;
      end else if (slot_micro != 16'hFFFF) begin
        slot_micro <= slot_micro + 16'd1;
      end

      if (!run | start) begin
        slot_micro_valid <= 1'b0;
      end else if (slot_begin) begin
        slot_micro_valid <= 1'b1;
      end

      if (!run | start) begin
        ap_known <= 1'b0;
      end else if (static_ap & slot_micro_valid) begin
        ap_known <= 1'b1;
        ap_micro <= slot_micro;
      end

      expected <= ap_micro + {9'd0, tss_length + 4'd2, 3'b000} + {8'd0, decoding_correction};
    end
  end

  assign measure_enable = ref_edge_a | ref_edge_b;

  frgw_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (measure_enable),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_a <= 17'sd0;
      deviation_b <= 17'sd0;
      deviation_valid_a <= 1'b0;
      deviation_valid_b <= 1'b0;
    end else begin
      if (ref_edge_a) begin
        deviation_a <= $signed({1'b0, slot_micro}) - $signed({1'b0, expected});
        deviation_valid_a <= run & slot_micro_valid & ap_known & (segment == SEGMENT_STATIC);
      end
      if (ref_edge_b) begin
        deviation_b <= $signed({1'b0, slot_micro}) - $signed({1'b0, expected});
        deviation_valid_b <= run & slot_micro_valid & ap_known & (segment == SEGMENT_STATIC);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      within_a <= 1'b0;
      within_b <= 1'b0;
    end else begin
      within_a <= (deviation_a <= limit) & (deviation_a >= -limit);
      within_b <= (deviation_b <= limit) & (deviation_b >= -limit);
    end
  end

  assign measure_a = run & frame_valid_a & frame_sync_a & frame_in_slot_a & deviation_valid_a & within_a;
  assign measure_b = run & frame_valid_b & frame_sync_b & frame_in_slot_b & deviation_valid_b & within_b;
  assign confirm_a = measure_a & frame_startup_a;
  assign confirm_b = measure_b & frame_startup_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_received <= 1'b0;
      startup_received <= 1'b0;
    end else begin
      sync_received <= measure_a | measure_b;
      startup_received <= confirm_a | confirm_b;
    end
  end

  // ================================================================ OFFSET CORRECTION
  // The first two measurements of a cycle are averaged, clipped to the limit and
  // spread over the NIT, at most half a macrotick per macrotick. A node that sends
  // sync frames counts its own clock as a zero measurement and takes half the
  // average, or two sync nodes would swap places every cycle.
  logic signed [17:0] deviation_sum;
  logic [1:0]  deviation_count;
  logic        measured_a;
  logic        pending_b;
  logic        use_a;
  logic        use_b;
  logic signed [17:0] sum_next;
  logic signed [17:0] average;
  logic signed [8:0]  correction;
  logic signed [8:0]  half;
  logic        clear_sum;

  // Channel B is added in a later cycle than channel A, so one adder serves both.
  assign use_a = measured_a & (deviation_count != 2'd2);
  assign use_b = pending_b & !measured_a & (deviation_count != 2'd2);
  assign sum_next = deviation_sum + (use_a ? {deviation_a[16], deviation_a} : {deviation_b[16], deviation_b});
  assign clear_sum = !run | start | enter_nit | cycle_end;
  assign half = {2'b00, micro_per_macro[7:1]};
  assign nit_step = run & advance & !last_of_cycle & (segment == SEGMENT_NIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_a <= 1'b0;
      pending_b <= 1'b0;
      deviation_sum <= 18'sd0;
      deviation_count <= 2'd0;
      average <= 18'sd0;
      correction <= 9'sd0;
      offset_left <= 9'sd0;
      step <= 9'sd0;
    end else begin
      measured_a <= measure_a & !clear_sum;

      if (clear_sum) begin
        pending_b <= 1'b0;
      end else if (measure_b) begin
        pending_b <= 1'b1;
      end else if (use_b | (deviation_count == 2'd2)) begin
        pending_b <= 1'b0;
      end

      if (clear_sum) begin
        deviation_sum <= 18'sd0;
        deviation_count <= 2'd0;
      end else if (use_a | use_b) begin
        deviation_sum <= sum_next;
        deviation_count <= deviation_count + 2'd1;
      end

      if (deviation_count == 2'd0) begin
        average <= 18'sd0;
      end else if ((deviation_count == 2'd2) & sync_node) begin
        average <= deviation_sum >>> 2;
      end else if ((deviation_count == 2'd2) | sync_node) begin
        average <= deviation_sum >>> 1;
      end else begin
        average <= deviation_sum;
      end

      if (average > 18'(limit)) begin
        correction <= 9'(limit);
      end else if (average < -18'(limit)) begin
        correction <= -9'(limit);
      end else begin
        correction <= 9'(average);
      end

      if (!run | start | cycle_end) begin
        offset_left <= 9'sd0;
      end else if (enter_nit) begin
        offset_left <= correction;
      end else if (nit_step) begin
        offset_left <= offset_left - step;
      end

      if (offset_left > half) begin
        step <= half;
      end else if (offset_left < -half) begin
        step <= -half;
      end else begin
        step <= offset_left;
      end
    end
  end

  // ================================================================ DYNAMIC SEGMENT ROOM
  // The room for a dynamic frame is measured in microticks from the previous cycle,
  // less one minislot for the trailing sequence.
  logic [21:0] dynamic_elapsed;
  logic [21:0] dynamic_length;
  logic [13:0] minislot_micro;
  logic        dynamic_known;
  logic [21:0] room_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dynamic_elapsed <= 22'd0;
      dynamic_length <= 22'd0;
      minislot_micro <= 14'd0;
      dynamic_known <= 1'b0;
      room_base <= 22'd0;
      dynamic_room <= 22'd0;
    end else begin
      if (enter_dynamic) begin
        dynamic_elapsed <= 22'd0;
      end else if ((segment == SEGMENT_DYNAMIC) & (dynamic_elapsed != 22'h3FFFFF)) begin
        dynamic_elapsed <= dynamic_elapsed + 22'd1;
      end

      if (first_minislot_end) begin
        minislot_micro <= dynamic_elapsed[13:0] + 14'd1;
      end

      if (!run | start) begin
        dynamic_known <= 1'b0;
      end else if (leave_dynamic) begin
        dynamic_known <= 1'b1;
        dynamic_length <= dynamic_elapsed + 22'd1;
      end

      if (dynamic_length > {8'd0, minislot_micro} + DYNAMIC_MARGIN) begin
        room_base <= dynamic_length - {8'd0, minislot_micro} - DYNAMIC_MARGIN;
      end else begin
        room_base <= 22'd0;
      end

      if (dynamic_known & (segment == SEGMENT_DYNAMIC) & (room_base > dynamic_elapsed)) begin
        dynamic_room <= room_base - dynamic_elapsed;
      end else begin
        dynamic_room <= 22'd0;
      end
    end
  end

endmodule
