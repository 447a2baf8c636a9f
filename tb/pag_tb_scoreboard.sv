// Testbench scoreboard

package pag_tb_scoreboard;

  import pag_pkg::*;
  import pag_tb_hash::*;

  localparam int ROUTE_ANY = 0;
  localparam int ROUTE_FORWARD = 1;
  localparam int ROUTE_ABSORB = 2;

  localparam int STATE_PENDING = 0;
  localparam int STATE_FORWARDED = 1;
  localparam int STATE_ABSORBED = 2;

  // expected flags and route of one record
  typedef struct {
    logic [15:0] mask;
    logic [15:0] value;
    int route;
  } expect_t;

  typedef struct {
    logic [159:0] data;
    int lane;
    longint accepted;
    int segment;
    expect_t expected;
    int state;
    int interval;
    int low;
    int high;
    longint appeared;
    longint left;
    logic [15:0] flags;
  } record_t;

  typedef struct {
    logic [95:0] key;
    int count;
    longint sum;
    int interval;
    int segment;
    int lane;
    longint left;
    logic [15:0] flags;
  } drained_t;

  function automatic expect_t expect_none();
    expect_t e;
    e.mask = '0;
    e.value = '0;
    e.route = ROUTE_ANY;
    return e;
  endfunction

  function automatic expect_t expect_flags(input logic [15:0] mask, input logic [15:0] value,
                                           input int route);
    expect_t e;
    e.mask = mask;
    e.value = value;
    e.route = route;
    return e;
  endfunction

  function automatic int record_length(input logic [159:0] data);
    return int'(data[111:96]);
  endfunction

  // Members of one count-min counter, per lane in acceptance order
  class counter_members;
    longint accepted [2][$];
    int id [2][$];
    longint total [2][$];
  endclass

  class scoreboard;

    int errors;
    int error_limit = 40;
    int skew = 80;
    int segment;
    int markers [2];
    longint marker_left [2][$];
    int drained_interval [2];
    record_t records [$];
    drained_t drained [$];
    int pending [2][$];
    int segment_first_id;
    int segment_first_drained;
    logic [39:0] threshold_at [int];
    logic [127:0] seed_at [int];
    int estimate_checks;
    int forwarded_total;
    int absorbed_total;
    int drained_total;

    function new();
      errors = 0;
      estimate_checks = 0;
      forwarded_total = 0;
      absorbed_total = 0;
      drained_total = 0;
      segment = 0;
      segment_first_id = 0;
      segment_first_drained = 0;
      markers[0] = 0;
      markers[1] = 0;
      drained_interval[0] = -1;
      drained_interval[1] = -1;
    endfunction

    function void error(input string text);
      errors++;
      $display("ERROR: %s", text);
    endfunction

    // Settings in force from one interval of this segment on
    function void settings_from(input int interval, input logic [39:0] threshold,
                                input logic [127:0] seed);
      threshold_at[interval] = threshold;
      seed_at[interval] = seed;
    endfunction

    function logic [39:0] threshold_of(input int interval);
      int k;
      k = interval;
      if (threshold_at.exists(k)) begin
        return threshold_at[k];
      end
      void'(threshold_at.prev(k));
      return threshold_at[k];
    endfunction

    function logic [127:0] seed_of(input int interval);
      int k;
      k = interval;
      if (seed_at.exists(k)) begin
        return seed_at[k];
      end
      void'(seed_at.prev(k));
      return seed_at[k];
    endfunction

    function int outstanding(input int lane);
      return pending[lane].size();
    endfunction

    function int intervals_ended();
      return (markers[0] < markers[1]) ? markers[0] : markers[1];
    endfunction

    function int accept(input int lane, input logic [159:0] data, input longint accepted,
                        input expect_t expected);
      record_t r;
      r.data = data;
      r.lane = lane;
      r.accepted = accepted;
      r.segment = segment;
      r.expected = expected;
      r.state = STATE_PENDING;
      r.interval = -1;
      r.low = 0;
      r.high = 1 << 30;
      r.appeared = -1;
      r.left = -1;
      r.flags = '0;
      records.push_back(r);
      pending[lane].push_back(records.size() - 1);
      return records.size() - 1;
    endfunction

    // Check the epoch and interval flags of a word against its lane's marker count
    function void check_interval_flags(input int lane, input logic [15:0] flags, input string kind);
      int interval;
      interval = markers[lane];
      if (flags[FLAG_EPOCH] !== 1'(interval) || flags[15:8] !== 8'(interval)) begin
        error($sformatf("lane %0d %s: epoch %0b interval byte %0d, expected interval %0d",
                        lane, kind, flags[FLAG_EPOCH], flags[15:8], interval));
      end
    endfunction

    function void check_previous_markers(input int lane, input string kind);
      int other;
      other = 1 - lane;
      if (markers[other] < markers[lane]) begin
        error($sformatf("lane %0d %s of interval end %0d left before lane %0d sent marker %0d",
                        lane, kind, markers[lane], other, markers[lane] - 1));
      end
    endfunction

    function void egress(input int lane, input logic [175:0] word, input longint left,
                         input longint appeared);
      logic [15:0] flags;
      logic [159:0] payload;
      flags = word[175:160];
      payload = word[159:0];

      if (flags[FLAG_DRAINED] && flags[FLAG_MARKER]) begin
        error($sformatf("lane %0d: word flagged both drained and marker (flags %04h)", lane, flags));
        return;
      end

      // interval marker
      if (flags[FLAG_MARKER]) begin
        check_interval_flags(lane, flags, "marker");
        if (flags[7:3] !== '0 || flags[FLAG_DRAINED] !== 1'b0) begin
          error($sformatf("lane %0d marker %0d: record flags set (flags %04h)", lane,
                          markers[lane], flags));
        end
        if (payload[31:0] !== 32'(markers[lane]) || payload[159:32] !== '0) begin
          error($sformatf("lane %0d marker: payload %040h, expected interval %0d",
                          lane, payload, markers[lane]));
        end
        check_previous_markers(lane, "marker");
        $display("[edge %0d] lane %0d marker of interval %0d", left, lane, markers[lane]);
        marker_left[lane].push_back(left);
        markers[lane]++;
        return;
      end

      // drained slot
      if (flags[FLAG_DRAINED]) begin
        drained_t d;
        check_interval_flags(lane, flags, "drained slot");
        if (flags[7:3] !== '0) begin
          error($sformatf("lane %0d drained slot: record flags set (flags %04h)", lane, flags));
        end
        check_previous_markers(lane, "drained slot");
        d.key = payload[95:0];
        d.count = int'(payload[119:96]);
        d.sum = longint'(payload[159:120]);
        d.interval = markers[lane];
        d.segment = segment;
        d.lane = lane;
        d.left = left;
        d.flags = flags;
        drained_interval[lane] = markers[lane];
        drained.push_back(d);
        drained_total++;
        return;
      end

      // forwarded record
      begin
        int id;
        id = -1;
        while (pending[lane].size() > 0) begin
          int candidate;
          candidate = pending[lane].pop_front();
          if (records[candidate].data === payload) begin
            id = candidate;
            break;
          end
          records[candidate].state = STATE_ABSORBED;
          if (records[candidate].expected.route == ROUTE_FORWARD) begin
            error($sformatf("lane %0d record %0d (key %024h) accepted at edge %0d was not forwarded",
                            lane, candidate, records[candidate].data[95:0],
                            records[candidate].accepted));
          end
        end
        if (id < 0) begin
          error($sformatf("lane %0d: forwarded record %040h is not a later accepted record of the lane",
                          lane, payload));
          return;
        end
        records[id].state = STATE_FORWARDED;
        records[id].interval = markers[lane];
        records[id].appeared = appeared;
        records[id].left = left;
        records[id].flags = flags;
        forwarded_total++;
        check_interval_flags(lane, flags, "record");
        if (drained_interval[lane] == markers[lane]) begin
          error($sformatf("lane %0d record %0d of interval %0d left after a drained slot of its interval",
                          lane, id, markers[lane]));
        end

        // flag any insert on a record that appeared after the flip
        if (markers[1 - lane] > markers[lane] && marker_left[1 - lane][markers[lane]] <= appeared &&
            flags[FLAG_INSERT] !== 1'b0) begin
          error($sformatf("lane %0d record %0d of interval %0d passed an insert after the flip",
                          lane, id, markers[lane]));
        end
        if (flags[FLAG_SATURATED] !== 1'b0) begin
          error($sformatf("lane %0d record %0d: saturated flag set", lane, id));
        end
        if (flags[FLAG_HEAVY] === 1'b0 && (flags[FLAG_INSERT] || flags[FLAG_INSERT_DROPPED])) begin
          error($sformatf("lane %0d record %0d: insert flags without heavy (flags %04h)", lane, id, flags));
        end
        if (flags[FLAG_HEAVY] === 1'b1 &&
            (int'(flags[FLAG_INSERT]) + int'(flags[FLAG_INSERT_DROPPED]) + int'(flags[FLAG_SET_FULL])) != 1) begin
          error($sformatf("lane %0d record %0d: heavy record needs exactly one of insert, insert_dropped, set_full (flags %04h)",
                          lane, id, flags));
        end
        if ((flags & records[id].expected.mask) !== (records[id].expected.value & records[id].expected.mask)) begin
          error($sformatf("lane %0d record %0d (key %024h, accepted at edge %0d): flags %04h, expected %04h under mask %04h",
                          lane, id, payload[95:0], records[id].accepted, flags, records[id].expected.value,
                          records[id].expected.mask));
        end
        if (records[id].expected.route == ROUTE_ABSORB) begin
          error($sformatf("lane %0d record %0d (key %024h) accepted at edge %0d was forwarded, expected absorbed",
                          lane, id, payload[95:0], records[id].accepted));
        end
      end
    endfunction

    // Find the last entry of a sorted queue at or below a bound
    function int last_at_or_below(ref longint values [$], input longint bound);
      int low;
      int high;
      low = 0;
      high = values.size() - 1;
      if (high < 0 || values[0] > bound) begin
        return -1;
      end
      while (low < high) begin
        int middle;
        middle = (low + high + 1) / 2;
        if (values[middle] <= bound) begin
          low = middle;
        end else begin
          high = middle - 1;
        end
      end
      return low;
    endfunction

    // Check each heavy flag against bounds of the record's estimate
    function void check_estimates(input int first, input int last);
      counter_members members [longint];
      logic [47:0] hashes [$];
      int decided;
      decided = 0;

      // collect counter members of every record
      for (int id = first; id <= last; id++) begin
        logic [47:0] h;
        h = hash_function::hash(seed_of(records[id].interval), records[id].data[95:0]);
        hashes.push_back(h);
        for (int row = 0; row < 4; row++) begin
          longint name;
          int lane;
          longint previous;
          name = (longint'(records[id].interval) << 16) | (longint'(row) << 10) |
                 (longint'(h[33:32]) << 8) | longint'(hash_function::row_index(h, row));
          if (!members.exists(name)) begin
            members[name] = new();
          end
          lane = records[id].lane;
          previous = (members[name].total[lane].size() > 0) ? members[name].total[lane][$] : 0;
          members[name].accepted[lane].push_back(records[id].accepted);
          members[name].id[lane].push_back(id);
          members[name].total[lane].push_back(previous + longint'(record_length(records[id].data)));
        end
      end

      // bound every forwarded record's estimate
      for (int id = first; id <= last; id++) begin
        logic [47:0] h;
        longint estimate_low;
        longint estimate_high;
        longint threshold;
        int lane;
        int other;
        if (records[id].state != STATE_FORWARDED) begin
          continue;
        end
        h = hashes[id - first];
        lane = records[id].lane;
        other = 1 - lane;
        estimate_low = 64'h7fff_ffff_ffff_ffff;
        estimate_high = 64'h7fff_ffff_ffff_ffff;
        for (int row = 0; row < 4; row++) begin
          longint name;
          longint own;
          longint low;
          longint high;
          int position;
          name = (longint'(records[id].interval) << 16) | (longint'(row) << 10) |
                 (longint'(h[33:32]) << 8) | longint'(hash_function::row_index(h, row));
          position = last_at_or_below(members[name].accepted[lane], records[id].accepted);
          own = members[name].total[lane][position];
          if (skew == 0) begin
            position = last_at_or_below(members[name].accepted[other], records[id].accepted - 1);
            low = own + ((position >= 0) ? members[name].total[other][position] : 0);
            position = last_at_or_below(members[name].accepted[other], records[id].accepted);
            high = own + ((position >= 0) ? members[name].total[other][position] : 0);
            if (position >= 0 && members[name].accepted[other][position] == records[id].accepted) begin
              int partner;
              partner = members[name].id[other][position];
              if (!hash_function::conflict(records[id].data[95:0], h, records[partner].data[95:0],
                            hashes[partner - first])) begin
                low = high;
              end
            end
          end else begin
            position = last_at_or_below(members[name].accepted[other], records[id].accepted - skew - 1);
            low = own + ((position >= 0) ? members[name].total[other][position] : 0);
            position = last_at_or_below(members[name].accepted[other], records[id].accepted + skew);
            high = own + ((position >= 0) ? members[name].total[other][position] : 0);
          end
          if (low < estimate_low) begin
            estimate_low = low;
          end
          if (high < estimate_high) begin
            estimate_high = high;
          end
        end
        threshold = longint'(threshold_of(records[id].interval));
        if (estimate_low >= threshold && records[id].flags[FLAG_HEAVY] !== 1'b1) begin
          error($sformatf("lane %0d record %0d (key %024h, interval %0d): estimate at least %0d, threshold %0d, heavy flag clear",
                          lane, id, records[id].data[95:0], records[id].interval, estimate_low, threshold));
        end
        if (estimate_high < threshold && records[id].flags[FLAG_HEAVY] !== 1'b0) begin
          error($sformatf("lane %0d record %0d (key %024h, interval %0d): estimate at most %0d, threshold %0d, heavy flag set",
                          lane, id, records[id].data[95:0], records[id].interval, estimate_high, threshold));
        end
        if (estimate_low >= threshold || estimate_high < threshold) begin
          decided++;
        end
      end
      estimate_checks += decided;
      $display("Scoreboard: %0d heavy flags checked against estimate bounds", decided);
    endfunction

    // Close the segment; a complete one must have drained every absorbed record
    function void close_segment(input bit complete);
      int last;
      int forwarded;
      int absorbed;
      int first_interval;
      int last_interval;
      int absorbed_by_key [logic [95:0]][$];
      int slots_by_key [logic [95:0]][$];
      last = records.size() - 1;

      if (!complete) begin
        int lost;
        lost = pending[0].size() + pending[1].size();
        $display("Scoreboard: segment %0d closed by a core reset, %0d records in flight not checked",
                 segment, lost);
        pending[0].delete();
        pending[1].delete();
        start_segment(1'b1);
        return;
      end

      // records that never left were absorbed
      for (int lane = 0; lane < 2; lane++) begin
        while (pending[lane].size() > 0) begin
          int id;
          id = pending[lane].pop_front();
          records[id].state = STATE_ABSORBED;
        end
      end

      // bound each absorbed record's interval by forwarded neighbours
      begin
        int interval;
        int previous;
        interval = 0;
        previous = 0;
        for (int id = segment_first_id; id <= last; id++) begin
          if (records[id].state == STATE_FORWARDED) begin
            if (records[id].interval < previous) begin
              error($sformatf("record %0d accepted at edge %0d is in interval %0d, after a record of interval %0d",
                              id, records[id].accepted, records[id].interval, previous));
            end
            previous = records[id].interval;
            interval = records[id].interval;
          end else begin
            records[id].low = interval;
          end
        end
        interval = 1 << 30;
        for (int id = last; id >= segment_first_id; id--) begin
          if (records[id].state == STATE_FORWARDED) begin
            interval = records[id].interval;
          end else begin
            records[id].high = interval;
          end
        end
        // records of one edge share the interval
        for (int id = segment_first_id; id < last; id++) begin
          if (records[id].accepted == records[id + 1].accepted) begin
            if (records[id].state == STATE_FORWARDED && records[id + 1].state != STATE_FORWARDED) begin
              records[id + 1].low = records[id].interval;
              records[id + 1].high = records[id].interval;
            end
            if (records[id + 1].state == STATE_FORWARDED && records[id].state != STATE_FORWARDED) begin
              records[id].low = records[id + 1].interval;
              records[id].high = records[id + 1].interval;
            end
          end
        end
      end

      // group absorbed records and drained slots by key
      for (int id = segment_first_id; id <= last; id++) begin
        if (records[id].state == STATE_ABSORBED) begin
          absorbed_by_key[records[id].data[95:0]].push_back(id);
          if (records[id].expected.route == ROUTE_FORWARD) begin
            error($sformatf("record %0d (key %024h) accepted at edge %0d never left, expected forwarded",
                            id, records[id].data[95:0], records[id].accepted));
          end
        end
      end
      for (int n = segment_first_drained; n < drained.size(); n++) begin
        slots_by_key[drained[n].key].push_back(n);
      end

      // give every drained slot its absorbed records, oldest first
      foreach (slots_by_key[key]) begin
        int slots [$];
        int queue [$];
        slots = slots_by_key[key];
        slots.sort() with (drained[item].interval);
        if (absorbed_by_key.exists(key)) begin
          queue = absorbed_by_key[key];
        end
        for (int s = 0; s < slots.size(); s++) begin
          drained_t d;
          longint sum;
          longint first_accepted;
          d = drained[slots[s]];
          if (s > 0 && drained[slots[s - 1]].interval == d.interval) begin
            error($sformatf("key %024h drained twice in interval %0d", key, d.interval));
          end
          if (queue.size() < d.count) begin
            error($sformatf("key %024h interval %0d: drained COUNT %0d, but only %0d absorbed records are left",
                            key, d.interval, d.count, queue.size()));
          end
          sum = 0;
          first_accepted = -1;
          for (int c = 0; c < d.count && queue.size() > 0; c++) begin
            int id;
            id = queue.pop_front();
            if (first_accepted < 0) begin
              first_accepted = records[id].accepted;
            end
            records[id].interval = d.interval;
            if (d.interval < records[id].low || d.interval > records[id].high) begin
              error($sformatf("record %0d (key %024h) accepted at edge %0d lies in intervals %0d to %0d, drained in interval %0d",
                              id, key, records[id].accepted, records[id].low, records[id].high, d.interval));
            end
            sum += longint'(record_length(records[id].data));
          end
          if (sum != d.sum) begin
            error($sformatf("key %024h interval %0d: drained SUM %0d, absorbed bytes %0d (COUNT %0d)",
                            key, d.interval, d.sum, sum, d.count));
          end
          // an inserting record of the key, in the same interval, must precede the slot's records
          begin
            bit inserted;
            inserted = 1'b0;
            for (int id = segment_first_id; id <= last; id++) begin
              if (records[id].state == STATE_FORWARDED && records[id].data[95:0] == key &&
                  records[id].flags[FLAG_INSERT] && records[id].interval == d.interval &&
                  (first_accepted < 0 || records[id].accepted < first_accepted)) begin
                inserted = 1'b1;
              end
            end
            if (!inserted) begin
              error($sformatf("key %024h drained in interval %0d without an earlier record of that interval flagged insert",
                              key, d.interval));
            end
          end
        end
        if (queue.size() > 0) begin
          absorbed_by_key[key] = queue;
        end else begin
          absorbed_by_key.delete(key);
        end
      end
      foreach (absorbed_by_key[key]) begin
        int left_over [$];
        left_over = absorbed_by_key[key];
        foreach (left_over[n]) begin
          int id;
          id = left_over[n];
          error($sformatf("lane %0d record %0d (key %024h) accepted at edge %0d was neither forwarded nor counted in a drained slot",
                          records[id].lane, id, key, records[id].accepted));
          if (errors > error_limit) begin
            break;
          end
        end
      end

      // a passed insert leaves its key in the drain unless its set was full
      begin
        int slots_in_set [longint];
        bit drained_key [string];
        for (int n = segment_first_drained; n < drained.size(); n++) begin
          logic [47:0] h;
          longint place;
          h = hash_function::hash(seed_of(drained[n].interval), drained[n].key);
          place = (longint'(drained[n].interval) << 16) | (longint'(h[35:34]) << 8) | longint'(h[36 +: SET_BITS]);
          slots_in_set[place] = slots_in_set.exists(place) ? slots_in_set[place] + 1 : 1;
          drained_key[$sformatf("%0d %024h", drained[n].interval, drained[n].key)] = 1'b1;
        end
        for (int id = segment_first_id; id <= last; id++) begin
          if (records[id].state == STATE_FORWARDED && records[id].flags[FLAG_INSERT] &&
              records[id].interval < intervals_ended()) begin
            logic [47:0] h;
            longint place;
            h = hash_function::hash(seed_of(records[id].interval), records[id].data[95:0]);
            place = (longint'(records[id].interval) << 16) | (longint'(h[35:34]) << 8) | longint'(h[36 +: SET_BITS]);
            if (!drained_key.exists($sformatf("%0d %024h", records[id].interval, records[id].data[95:0])) &&
                !(slots_in_set.exists(place) && slots_in_set[place] >= EXACT_WAYS)) begin
              error($sformatf("lane %0d record %0d (key %024h) passed an insert in interval %0d, but the key was not drained and its set had room",
                              records[id].lane, id, records[id].data[95:0], records[id].interval));
            end
          end
        end
      end

      // summarise each interval of these books
      first_interval = 1 << 30;
      for (int id = segment_first_id; id <= last; id++) begin
        if (records[id].interval >= 0 && records[id].interval < first_interval) begin
          first_interval = records[id].interval;
        end
      end
      for (int n = segment_first_drained; n < drained.size(); n++) begin
        if (drained[n].interval < first_interval) begin
          first_interval = drained[n].interval;
        end
      end
      last_interval = -1;
      for (int id = segment_first_id; id <= last; id++) begin
        if (records[id].interval > last_interval) begin
          last_interval = records[id].interval;
        end
      end
      for (int n = segment_first_drained; n < drained.size(); n++) begin
        if (drained[n].interval > last_interval) begin
          last_interval = drained[n].interval;
        end
      end
      for (int interval = first_interval; interval <= last_interval; interval++) begin
        longint accepted_records;
        longint accepted_bytes;
        longint forwarded_records;
        longint forwarded_bytes;
        longint drained_count;
        longint drained_sum;
        int slots;
        accepted_records = 0;
        accepted_bytes = 0;
        forwarded_records = 0;
        forwarded_bytes = 0;
        drained_count = 0;
        drained_sum = 0;
        slots = 0;
        for (int id = segment_first_id; id <= last; id++) begin
          if (records[id].interval == interval) begin
            accepted_records++;
            accepted_bytes += record_length(records[id].data);
            if (records[id].state == STATE_FORWARDED) begin
              forwarded_records++;
              forwarded_bytes += record_length(records[id].data);
            end
          end
        end
        for (int n = segment_first_drained; n < drained.size(); n++) begin
          if (drained[n].interval == interval) begin
            drained_count += drained[n].count;
            drained_sum += drained[n].sum;
            slots++;
          end
        end
        if (forwarded_records + drained_count != accepted_records ||
            forwarded_bytes + drained_sum != accepted_bytes) begin
          error($sformatf("interval %0d: forwarded %0d + drained COUNT %0d != accepted %0d, or bytes %0d + %0d != %0d",
                          interval, forwarded_records, drained_count, accepted_records,
                          forwarded_bytes, drained_sum, accepted_bytes));
        end
        $display("Interval %0d: accepted %0d (%0d bytes), forwarded %0d, %0d drained slots with COUNT %0d and SUM %0d",
                 interval, accepted_records, accepted_bytes, forwarded_records, slots,
                 drained_count, drained_sum);
      end

      // count-min estimates against the heavy flags
      if (last >= segment_first_id) begin
        bit resolved;
        resolved = 1'b1;
        for (int id = segment_first_id; id <= last; id++) begin
          if (records[id].interval < 0) begin
            resolved = 1'b0;
          end
        end
        if (resolved) begin
          check_estimates(segment_first_id, last);
        end
      end

      forwarded = 0;
      absorbed = 0;
      for (int id = segment_first_id; id <= last; id++) begin
        if (records[id].state == STATE_FORWARDED) begin
          forwarded++;
        end else begin
          absorbed++;
        end
      end
      absorbed_total += absorbed;
      $display("Scoreboard: segment %0d closed, %0d records accepted, %0d forwarded, %0d absorbed, %0d slots drained",
               segment, last - segment_first_id + 1, forwarded, absorbed,
               drained.size() - segment_first_drained);
      start_segment(1'b0);
    endfunction

    // Start new books; only a core reset restarts the interval count
    function void start_segment(input bit reset);
      logic [39:0] threshold;
      logic [127:0] seed;
      segment_first_id = records.size();
      segment_first_drained = drained.size();
      if (!reset) begin
        return;
      end
      threshold = DEFAULT_THRESHOLD;
      seed = DEFAULT_SEED;
      if (threshold_at.num() > 0) begin
        threshold = threshold_of(1 << 30);
        seed = seed_of(1 << 30);
      end
      segment++;
      markers[0] = 0;
      markers[1] = 0;
      drained_interval[0] = -1;
      drained_interval[1] = -1;
      marker_left[0].delete();
      marker_left[1].delete();
      threshold_at.delete();
      seed_at.delete();
      settings_from(0, threshold, seed);
    endfunction

  endclass

endpackage
