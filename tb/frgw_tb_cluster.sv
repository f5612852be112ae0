`timescale 1ns/1ps
module frgw_tb_cluster (
  input  logic fr_a_txd,
  input  logic fr_a_txen_n,
  input  logic fr_b_txd,
  input  logic fr_b_txen_n,
  output logic fr_a_rxd,
  output logic fr_b_rxd
);
  import frgw_tb_pkg::*;

  logic drive_a;
  logic drive_b;

  // The bus is a wired AND of the bench node and the design's own driver.
  assign fr_a_rxd = drive_a & (fr_a_txen_n | fr_a_txd);
  assign fr_b_rxd = drive_b & (fr_b_txen_n | fr_b_txd);

  frgw_tb_channel #(.CHANNEL(1'b0)) u_channel_a (.txd(fr_a_txd), .txen_n(fr_a_txen_n), .drive(drive_a));
  frgw_tb_channel #(.CHANNEL(1'b1)) u_channel_b (.txd(fr_b_txd), .txen_n(fr_b_txen_n), .drive(drive_b));

  // PLAN AND EXPECTATIONS
  typedef struct {
    bit      channel;
    int      cycle;                 // absolute bench cycle
    frame_t  frame;
    bit      sent;
    realtime start;
    realtime stop;
  } plan_t;

  typedef struct {
    bit      channel;
    int      slot;
    int      first_cycle;           // absolute bench cycles in which it may go out
    int      last_cycle;
    frame_t  frame;
    bit      seen;
    int      seen_cycle;
    bit      optional;              // may be missing, e.g. cut by a reset
    string   name;
  } expect_t;

  typedef struct {
    bit      channel;
    int      cycle;
    int      slot;
    int      minislot;
  } dynamic_t;

  cluster_t  cluster;
  int        sync_slots[$];         // bench sync frames, both channels
  bit        sync_startup;
  bit        sync_channel_a;
  bit        sync_channel_b;
  plan_t     plan[$];
  expect_t   expected[$];
  dynamic_t  dynamic_seen[$];
  realtime   cycle_start[int];      // start of each absolute bench cycle
  int        cycle;                 // current absolute bench cycle
  realtime   current_start;
  realtime   shift_next;            // added to the length of the current cycle
  bit        running;
  bit        sync_on;               // bench sync frames in this cycle
  int        epoch;                 // a new run() ends the previous one
  bit        checking;              // judge design frames against the plan
  realtime   start_offset_ns;       // design frame start after the bench action point
  realtime   tolerance_ns;
  realtime   invalid_allowed_until; // truncated frames allowed before this time
  int        errors;
  realtime   startup_seen_at;       // start of the latest startup frame of the design
  int        startup_seen_cycle;
  int        startup_seen_slot;
  int        design_frames[2];
  int        design_key_frames[2];
  int        design_pdu_frames[2];
  realtime   last_design_frame[2];

  initial begin
    running = 0;
    sync_on = 1;
    epoch = 0;
    startup_seen_at = 0;
    verbose = 0;
    keep_going = 0;
    checking = 0;
    errors = 0;
    cycle = -1;
    shift_next = 0;
    start_offset_ns = 25.0;
    tolerance_ns = 20.0;
    invalid_allowed_until = 0;
    sync_startup = 1;
    sync_channel_a = 1;
    sync_channel_b = 1;
    design_frames = '{0, 0};
    design_key_frames = '{0, 0};
    design_pdu_frames = '{0, 0};
    last_design_frame = '{0.0, 0.0};
  end

  bit keep_going;
  bit verbose;

  function automatic void fail(string message);
    $display("BENCH FAIL bus: %s (t=%0t, bench cycle %0d)", message, $realtime, cycle);
    errors++;
    if (!keep_going)
      $finish;
  endfunction

  function automatic real mt_ns();
    return macrotick_ns(cluster);
  endfunction

  function automatic real cycle_ns();
    return cluster.cycle_length * mt_ns();
  endfunction

  // TIME BASE
  // Absolute bench cycle holding time t, or -1 before the first cycle.
  function automatic int cycle_at(realtime t);
    int n;
    n = cycle;
    while (n >= 0 && cycle_start.exists(n) && cycle_start[n] > t)
      n--;
    if (n < 0 || !cycle_start.exists(n))
      return -1;
    return n;
  endfunction

  function automatic realtime action_time(int n, int slot);
    return cycle_start[n] + static_action_point(cluster, slot) * mt_ns();
  endfunction

  function automatic realtime fetch_time(int n, int slot, int ahead);
    int point;
    point = static_action_point(cluster, slot) - ahead;
    if (point < 0)
      point = 0;
    return cycle_start[n] + point * mt_ns();
  endfunction

  // Start of cycle n, extrapolated from the current cycle for later ones.
  function automatic realtime start_of(int n);
    if (cycle_start.exists(n))
      return cycle_start[n];
    return current_start + (n - cycle) * cycle_ns();
  endfunction

  // {cycle count, macrotick} of time t, also for times ahead of the schedule.
  function automatic logic [19:0] predict_stamp(realtime t);
    int n;
    n = cycle;
    while (t < start_of(n) && n > 0)
      n--;
    while (t >= start_of(n + 1))
      n++;
    return {6'(n), 14'($rtoi((t - start_of(n)) / mt_ns()))};
  endfunction

  // Bench macrotick at time t, as {cycle count, macrotick}.
  function automatic logic [19:0] timestamp_at(realtime t);
    int n;
    int mt;
    n = cycle_at(t);
    if (n < 0)
      return '0;
    mt = $rtoi((t - cycle_start[n]) / mt_ns());
    return {6'(n), 14'(mt)};
  endfunction

  // PLANNING
  function automatic void send_static(bit channel, int n, frame_t f);
    plan_t p;
    f.cycle = 6'(n);
    p.channel = channel;
    p.cycle = n;
    p.frame = f;
    p.sent = 0;
    p.start = 0;
    p.stop = 0;
    plan.push_back(p);
  endfunction

  function automatic int find_plan(bit channel, int n, int slot);
    foreach (plan[i])
      if (plan[i].channel == channel && plan[i].cycle == n && plan[i].frame.id == slot)
        return i;
    return -1;
  endfunction

  function automatic void expect_frame(string name, bit channel, int slot, int first_cycle, int last_cycle, frame_t f,
                                      bit optional = 0);
    expect_t e;
    e.optional = optional;
    e.name = name;
    e.channel = channel;
    e.slot = slot;
    e.first_cycle = first_cycle;
    e.last_cycle = last_cycle;
    e.frame = f;
    e.seen = 0;
    e.seen_cycle = -1;
    expected.push_back(e);
  endfunction

  bit seen_names[string];

  function automatic bit was_seen(string name);
    return seen_names.exists(name);
  endfunction

  function automatic int pending_expectations();
    int count;
    count = 0;
    foreach (expected[i])
      if (!expected[i].seen && !expected[i].optional)
        count++;
    return count;
  endfunction

  // Drops expectations that were met, so long runs keep the list short.
  function automatic void prune();
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].seen || (expected[i].optional && expected[i].last_cycle < cycle))
        expected.delete(i);
    for (int i = plan.size() - 1; i >= 0; i--)
      if (plan[i].sent && plan[i].cycle < cycle - 4)
        plan.delete(i);
    for (int i = dynamic_seen.size() - 1; i >= 0; i--)
      if (dynamic_seen[i].cycle < cycle - 4)
        dynamic_seen.delete(i);
  endfunction

  function automatic void check_overdue(int n);
    foreach (expected[i])
      if (!expected[i].seen && !expected[i].optional && expected[i].last_cycle < n)
        fail($sformatf("%s: no frame on %s slot %0d in cycles %0d to %0d", expected[i].name,
                       expected[i].channel ? "B" : "A", expected[i].slot, expected[i].first_cycle,
                       expected[i].last_cycle));
  endfunction

  // SCHEDULE
  task automatic sync_frame(bit channel, int n, int slot);
    frame_t f;
    f = make_frame(11'(slot), 6'(n), cluster.static_payload);
    f.not_null = 0;
    f.sync = 1;
    f.startup = sync_startup;
    send_static(channel, n, f);
  endtask

  task automatic static_segment(bit channel, int n, int mine);
    int index;
    realtime t;
    for (int slot = 1; slot <= cluster.static_slots; slot++) begin
      t = action_time(n, slot);
      if (t - BIT_NS > $realtime)
        #(delay_to(t - BIT_NS));
      if (epoch != mine)
        return;
      index = find_plan(channel, n, slot);
      if (index >= 0 && t < $realtime - 1.0) begin
        plan[index].sent = 1;
        index = -1;
      end
      if (index >= 0) begin
        #(delay_to(t));
        plan[index].start = $realtime;
        plan[index].stop = $realtime + frame_bits(cluster, plan[index].frame.length) * BIT_NS;
        plan[index].sent = 1;
        if (channel)
          u_channel_b.send_frame(plan[index].frame, cluster.tss);
        else
          u_channel_a.send_frame(plan[index].frame, cluster.tss);
      end
    end
  endtask

  // Minislot walk of one channel; follows the design's dynamic frames too.
  task automatic dynamic_segment(bit channel, int n, int mine);
    int slot;
    int minislot;
    int index;
    int last;
    realtime base;
    realtime t;
    realtime stop;
    realtime mt;
    dynamic_t d;
    mt = mt_ns();
    base = cycle_start[n] + dynamic_start(cluster) * mt;
    slot = cluster.static_slots + 1;
    minislot = 0;
    while (minislot < cluster.minislots && epoch == mine) begin
      t = base + (minislot * cluster.minislot_length + cluster.minislot_action_point) * mt;
      index = find_plan(channel, n, slot);
      if (index >= 0) begin
        stop = t + frame_bits(cluster, plan[index].frame.length) * BIT_NS;
        last = minislot;
        while (base + (last * cluster.minislot_length + cluster.minislot_action_point) * mt < stop + BIT_NS)
          last++;
        if (last < cluster.minislots) begin
          if (t > $realtime)
            #(delay_to(t));
          plan[index].start = $realtime;
          plan[index].stop = stop;
          plan[index].sent = 1;
          if (channel)
            u_channel_b.send_dynamic(plan[index].frame, cluster.tss,
                                     base + (last * cluster.minislot_length + cluster.minislot_action_point) * mt);
          else
            u_channel_a.send_dynamic(plan[index].frame, cluster.tss,
                                     base + (last * cluster.minislot_length + cluster.minislot_action_point) * mt);
          minislot = last + 1;
        end else begin
          fail($sformatf("planned dynamic frame in slot %0d does not fit the segment", slot));
        end
      end else begin
        // design frame starting at this minislot action point
        if (t + BIT_NS > $realtime)
          #(delay_to(t + BIT_NS));
        if ((channel ? fr_b_txen_n : fr_a_txen_n) == 1'b0) begin
          d.channel = channel;
          d.cycle = n;
          d.slot = slot;
          d.minislot = minislot;
          dynamic_seen.push_back(d);
          if (channel)
            wait (fr_b_txen_n == 1'b1);
          else
            wait (fr_a_txen_n == 1'b1);
          last = minislot;
          while (base + ((last + 1) * cluster.minislot_length) * mt <= $realtime)
            last++;
          minislot = last + 1;
        end else begin
          minislot++;
        end
      end
      slot++;
    end
  endtask

  // Microticks left for a dynamic frame that starts at the action point of
  // the given minislot: the dynamic segment less one minislot, 24 microticks
  // and what has passed of the segment.
  function automatic int dynamic_room(int minislot);
    int minislot_micro;
    minislot_micro = cluster.minislot_length * cluster.microticks;
    return (cluster.minislots - 1 - minislot) * minislot_micro - 24 - cluster.minislot_action_point * cluster.microticks;
  endfunction

  task automatic run_cycle(bit channel, int n, int mine);
    static_segment(channel, n, mine);
    if (cluster.minislots > 0 && epoch == mine)
      dynamic_segment(channel, n, mine);
  endtask

  // Runs the bench schedule from first_start on, cycle number first_cycle.
  task automatic run(realtime first_start, int first_cycle);
    realtime t;
    int n;
    int mine;
    int stale[$];
    t = first_start;
    n = first_cycle;
    mine = ++epoch;
    running = 1;
    stale.delete();
    foreach (cycle_start[k])
      if (k >= first_cycle)
        stale.push_back(k);
    foreach (stale[i])
      cycle_start.delete(stale[i]);
    while (running && epoch == mine) begin
      // A step of the time base is taken in the NIT, 2 us before the cycle.
      #(delay_to(t - 2000.0));
      t = t + shift_next;
      shift_next = 0;
      #(delay_to(t));
      if (!running || epoch != mine)
        break;
      cycle = n;
      cycle_start[n] = t;
      current_start = t;
      if (cycle_start.exists(n - 32))
        cycle_start.delete(n - 32);
      if (checking)
        check_overdue(n);
      prune();
      if (sync_on)
        foreach (sync_slots[i]) begin
          if (sync_channel_a)
            sync_frame(1'b0, n, sync_slots[i]);
          if (sync_channel_b)
            sync_frame(1'b1, n, sync_slots[i]);
        end
      fork
        begin
          automatic int this_cycle = n;
          if (cluster.channel_a)
            run_cycle(1'b0, this_cycle, mine);
        end
        begin
          automatic int this_cycle = n;
          if (cluster.channel_b)
            run_cycle(1'b1, this_cycle, mine);
        end
      join_none
      t = t + cycle_ns();
      n++;
    end
  endtask

  // Starts the schedule part way into cycle first_cycle, so that its first
  // frame is the one in static slot slot, 2 us from now.
  task automatic run_from(int slot, int first_cycle);
    run($realtime + 2000.0 - static_action_point(cluster, slot) * mt_ns(), first_cycle);
  endtask

  // The schedule ends at the next cycle start; the bus falls silent.
  function automatic void stop();
    running = 0;
    epoch++;
    cycle = -1;
  endfunction

  task automatic wait_cycle(int n);
    wait (cycle >= n);
  endtask

  task automatic wait_cycles(int count);
    int target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  // DESIGN FRAMES
  function automatic void judge(bit channel, realtime start, realtime stop, decoded_t d);
    int n;
    int slot;
    int minislot;
    int micro;
    realtime offset;
    realtime expected_offset;
    realtime frame_ns;
    bit found;
    string where;
    design_frames[channel]++;
    last_design_frame[channel] = start;
    if (d.valid && d.frame.startup && !channel) begin
      startup_seen_at = start;
      startup_seen_cycle = d.frame.cycle;
      startup_seen_slot = d.frame.id;
    end
    if (verbose)
      $display("[%0t] design frame %s valid %b symbol %b id %0d cycle %0d sync %b startup %b null %b length %0d tss %0d, bench cycle %0d at +%0.1f ns",
               start, channel ? "B" : "A", d.valid, d.symbol, d.frame.id, d.frame.cycle, d.frame.sync, d.frame.startup,
               !d.frame.not_null, d.frame.length, d.tss, cycle_at(start),
               cycle_at(start) >= 0 ? start - cycle_start[cycle_at(start)] : 0.0);
    where = $sformatf("%s frame id %0d cycle field %0d", channel ? "B" : "A", d.frame.id, d.frame.cycle);
    if (!checking)
      return;
    if (d.symbol) begin
      fail($sformatf("design sent a symbol (%0d low bits) on %s", d.low_bits, channel ? "B" : "A"));
      return;
    end
    if (!d.valid) begin
      if (start < invalid_allowed_until)
        return;
      fail($sformatf("invalid design frame: %s header crc %b frame crc %b coding %b", where,
                     d.header_crc_error, d.frame_crc_error, d.coding_error));
      return;
    end
    n = cycle_at(start);
    if (n < 0) begin
      fail($sformatf("design frame before the first bench cycle: %s", where));
      return;
    end
    if (d.frame.cycle != 6'(n))
      fail($sformatf("%s sent in bench cycle %0d", where, n));
    slot = d.frame.id;
    offset = start - cycle_start[n];
    if (slot >= 1 && slot <= cluster.static_slots) begin
      expected_offset = static_action_point(cluster, slot) * mt_ns() + start_offset_ns;
      if (offset - expected_offset > tolerance_ns || expected_offset - offset > tolerance_ns)
        fail($sformatf("%s starts %0.1f ns from its action point", where, offset - expected_offset));
    end else begin
      found = 0;
      foreach (dynamic_seen[i])
        if (dynamic_seen[i].channel == channel && dynamic_seen[i].cycle == n && dynamic_seen[i].slot == slot) begin
          found = 1;
          minislot = dynamic_seen[i].minislot;
        end
      if (!found)
        fail($sformatf("%s is not at the action point of dynamic slot %0d", where, slot));
      // The fit may be judged up to two cycles ahead of the action point, so
      // two more microticks are allowed.
      micro = 8 * frame_bits(cluster, d.frame.length);
      if (found && micro > dynamic_room(minislot) + 2)
        fail($sformatf("%s does not fit the dynamic segment: %0d microticks from minislot %0d, room %0d", where,
                       micro, minislot, dynamic_room(minislot)));
    end

    // transmit enable: a static frame ends with its FES, a dynamic one adds
    // a trailing sequence and a high bit
    frame_ns = frame_bits(cluster, d.frame.length) * BIT_NS;
    if (slot >= 1 && slot <= cluster.static_slots) begin
      if (stop - start > frame_ns + BIT_NS / 2 || stop - start < frame_ns - BIT_NS / 2)
        fail($sformatf("%s: transmit enable low for %0.1f ns, static frame of %0.1f ns", where, stop - start,
                       frame_ns));
    end else if (stop - start < frame_ns + BIT_NS / 2) begin
      fail($sformatf("%s: transmit enable low for %0.1f ns, dynamic frame of %0.1f ns has no trailing sequence",
                     where, stop - start, frame_ns));
    end

    // routed PDU or key slot frame
    found = 0;
    foreach (expected[i]) begin
      if (!found && !expected[i].seen && expected[i].channel == channel && expected[i].slot == slot &&
          n >= expected[i].first_cycle && n <= expected[i].last_cycle) begin
        found = 1;
        expected[i].seen = 1;
        expected[i].seen_cycle = n;
        seen_names[expected[i].name] = 1;
        if (!same_payload(d.frame, expected[i].frame))
          fail($sformatf("%s: payload of %s differs from the routed PDU", expected[i].name, where));
        if (!d.frame.not_null)
          fail($sformatf("%s: %s is a null frame", expected[i].name, where));
      end
    end
    if (slot == cluster.key_slot) begin
      design_key_frames[channel]++;
      if (d.frame.sync != cluster.key_sync || d.frame.startup != cluster.key_startup)
        fail($sformatf("key slot indicators sync %b startup %b on %s", d.frame.sync, d.frame.startup, where));
      if (!found) begin
        if (d.frame.not_null || d.frame.length != cluster.static_payload)
          fail($sformatf("key slot null frame expected, got %s length %0d not_null %b", where,
                         d.frame.length, d.frame.not_null));
        for (int i = 0; i < 2 * int'(d.frame.length); i++)
          if (d.frame.data[i] != 8'h00)
            fail($sformatf("key slot null frame with payload byte %0d = 0x%02h", i, d.frame.data[i]));
      end
    end else begin
      design_pdu_frames[channel]++;
      if (!found)
        fail($sformatf("unexpected design frame %s", where));
      else if (d.frame.sync || d.frame.startup)
        fail($sformatf("routed PDU %s carries sync %b startup %b", where, d.frame.sync, d.frame.startup));
    end
  endfunction

  always begin
    @(u_channel_a.frame_seen);
    while (u_channel_a.seen.size() > 0) begin
      judge(1'b0, u_channel_a.seen[0].start, u_channel_a.seen[0].stop, u_channel_a.seen[0].decoded);
      void'(u_channel_a.seen.pop_front());
    end
  end

  always begin
    @(u_channel_b.frame_seen);
    while (u_channel_b.seen.size() > 0) begin
      judge(1'b1, u_channel_b.seen[0].start, u_channel_b.seen[0].stop, u_channel_b.seen[0].decoded);
      void'(u_channel_b.seen.pop_front());
    end
  end

endmodule
