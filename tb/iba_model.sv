package iba_model_pkg;

  localparam int MAX_SHARDS = 8;
  localparam int VFS = 1024;
  localparam int TAG_MODULUS = 32768;
  localparam int TAG_HALF = 16384;
  localparam int INCREMENT_MAX = 8192;
  localparam int INVERSE_MIN = 256;
  localparam int INVERSE_MAX = 65535;
  localparam int GRANT_MAX = 4096;
  localparam longint BACKLOG_MAX = 64'd8388607;
  localparam longint GRANTED_MAX = 64'd16777215;
  localparam int GRANT_LATENCY = 3;

  // tag arithmetic

  function automatic int tag_wrap(longint value);
    return int'(((value % TAG_MODULUS) + TAG_MODULUS) % TAG_MODULUS);
  endfunction

  function automatic bit tag_older(int a, int b);
    return tag_wrap(a - b) >= TAG_HALF;
  endfunction

  function automatic bit key_before(bit a_inprof, int a_tag, bit b_inprof, int b_tag);
    return (a_inprof && !b_inprof) || (a_inprof == b_inprof && tag_older(a_tag, b_tag));
  endfunction

  function automatic int inverse_used(int field);
    return field < INVERSE_MIN ? INVERSE_MIN : field;
  endfunction

  function automatic int tag_increment(int length, int inverse);
    longint product;
    product = (longint'(length) * longint'(inverse)) >> 15;
    if (product < 1) return 1;
    if (product > INCREMENT_MAX) return INCREMENT_MAX;
    return int'(product);
  endfunction

  // start tag of a key that stays in its class
  function automatic int start_tag(int finish, int vtime);
    if (tag_wrap(finish - vtime) >= TAG_HALF) return vtime;
    if (tag_wrap(finish - vtime) > INCREMENT_MAX) return tag_wrap(vtime + INCREMENT_MAX);
    return finish;
  endfunction

  // a pick of tag t moves the class's virtual time only forward
  function automatic int vtime_after(int vtime, int tag);
    int distance;
    distance = tag_wrap(tag - vtime);
    return (distance >= 1 && distance < TAG_HALF) ? tag : vtime;
  endfunction

  // engine arithmetic

  function automatic int demand_after(int demand, longint granted);
    longint value;
    value = longint'(demand) - (demand >> 2) + ((granted >> 6) >> 2);
    return value > 65535 ? 65535 : int'(value);
  endfunction

  function automatic int engine_inverse(longint allocation);
    longint value;
    value = (64'd1 << 24) / (allocation < 1 ? 1 : allocation);
    if (value < INVERSE_MIN) return INVERSE_MIN;
    if (value > INVERSE_MAX) return INVERSE_MAX;
    return int'(value);
  endfunction

  // water filling over every VF, up to four passes
  function automatic void water_fill(input int demand[VFS], input bit keyed[VFS], input longint capacity,
                                     output longint allocation[VFS], output int passes);
    bit satisfied[VFS];
    longint remaining;
    longint level;
    int unsatisfied;
    int count;
    longint taken;

    remaining = capacity;
    unsatisfied = VFS;
    level = 0;
    passes = 0;
    foreach (satisfied[v]) satisfied[v] = 0;

    for (int pass = 0; pass < 4 && unsatisfied > 0; pass++) begin
      level = remaining / unsatisfied;
      count = 0;
      taken = 0;
      for (int v = 0; v < VFS; v++) begin
        if (!satisfied[v] && !keyed[v] && demand[v] <= level) begin
          satisfied[v] = 1;
          allocation[v] = demand[v];
          taken += demand[v];
          count++;
        end
      end
      passes = pass + 1;
      remaining -= taken;
      unsatisfied -= count;
      if (count == 0) break;
    end

    for (int v = 0; v < VFS; v++) begin
      if (!satisfied[v]) allocation[v] = level;
    end
  endfunction

  typedef struct {
    longint bytes;
    longint cycle;
  } doorbell_t;

  // a virtual time also as the integer it would be without the 15-bit wrap
  typedef struct {
    longint cycle;
    int value;
    longint unwrapped;
  } vtime_change_t;

  typedef int intq_t[$];

  typedef struct {
    longint cycle;
    int vf;
    longint unwrapped;
  } pick_record_t;

  typedef struct {
    int vf;
    longint cycle;
    bit class_known;
    bit inprof;
    bit tag_known;
    int tag;
  } grant_record_t;

  // per VF mirror; token counts are kept as an interval because the meter time at keying is only known to a window
  class vf_state;
    int inverse;
    int rate;
    int burst;
    int excess;
    bit excess_known = 1;

    doorbell_t doorbells[$];
    longint accepted;
    longint granted;
    longint window_granted;
    int cut;
    longint last_key_cycle;

    longint token_low;
    longint token_high;
    longint meter_low;
    longint meter_high;

    bit class_known;
    bit key_inprof;
    bit tag_known;
    int finish_tag;
    bit unwrapped_known;
    longint finish_unwrapped;
    bit rekey_known[2];
    int rekey_options[2][$];
    longint rekey_options_unwrapped[2][$];
    bit ever_keyed;
    longint grants;
    longint last_grant_cycle;
    longint pending_since;

    function new();
      reset();
    endfunction

    function void reset();
      inverse = 0;
      rate = 0;
      burst = 0;
      excess = 0;
      excess_known = 1;
      doorbells.delete();
      accepted = 0;
      granted = 0;
      window_granted = 0;
      cut = 0;
      last_key_cycle = 0;
      token_low = 0;
      token_high = 0;
      meter_low = 0;
      meter_high = 0;
      class_known = 1;
      key_inprof = 0;
      tag_known = 1;
      finish_tag = 0;
      unwrapped_known = 1;
      finish_unwrapped = 0;
      rekey_known = '{0, 0};
      ever_keyed = 0;
      grants = 0;
      last_grant_cycle = -1;
      pending_since = -1;
    endfunction

    function longint backlog();
      return accepted - granted;
    endfunction
  endclass

  class iba_model;
    vf_state vf[VFS];
    int vtime[2];
    longint vtime_unwrapped[2];
    bit vtime_known[2];
    // while a pick of an uncertain tag leaves a few possible virtual times, all of them are followed
    bit vtime_lost[2];
    int vtime_options[2][$];
    longint vtime_options_unwrapped[2][$];
    vtime_change_t vtime_history[2][$];
    longint meter_by_cycle[$];
    longint total_grants;
    longint overflow_count;
    int first_overflow_vf;
    bit overflow_flag;
    int key_window;
    int doorbell_window;
    int order_slack;
    string order_error;
    string drift_error;
    longint drift_lag_max;
    longint span_max;
    pick_record_t pick_log[2][$];
    grant_record_t grant_log[MAX_SHARDS][$];
    int shards;

    function new();
      foreach (vf[v]) vf[v] = new();
      key_window = 8;
      doorbell_window = 24;
      order_slack = 1032;
      shards = MAX_SHARDS;
      reset();
    endfunction

    // the design's meter time and every VF's last meter time restart at 0 with the core reset
    function void reset(longint meter_now = 0);
      foreach (vf[v]) begin
        vf[v].reset();
        vf[v].meter_low = meter_now;
        vf[v].meter_high = meter_now;
      end
      vtime[0] = 0;
      vtime[1] = 0;
      vtime_unwrapped[0] = 0;
      vtime_unwrapped[1] = 0;
      vtime_known[0] = 1;
      vtime_known[1] = 1;
      for (int c = 0; c < 2; c++) begin
        vtime_lost[c] = 0;
        vtime_options[c] = '{0};
        vtime_options_unwrapped[c] = '{0};
      end
      vtime_history[0].delete();
      vtime_history[1].delete();
      total_grants = 0;
      overflow_count = 0;
      first_overflow_vf = 0;
      overflow_flag = 0;
      order_error = "";
      drift_error = "";
      drift_lag_max = 0;
      span_max = 0;
      pick_log[0].delete();
      pick_log[1].delete();
      foreach (grant_log[i]) grant_log[i].delete();
    endfunction

    // meter time, as ticks generated up to each cycle
    function void record_meter(longint cycle, longint ticks);
      while (meter_by_cycle.size() <= cycle) meter_by_cycle.push_back(ticks);
      meter_by_cycle[cycle] = ticks;
    endfunction

    function longint meter_at(longint cycle);
      if (cycle < 0) return 0;
      if (cycle >= meter_by_cycle.size()) return meter_by_cycle.size() == 0 ? 0 : meter_by_cycle[$];
      return meter_by_cycle[cycle];
    endfunction

    function void configure(int v, int field, int value);
      case (field)
        0: vf[v].inverse = value;
        1: vf[v].rate = value;
        2: vf[v].burst = value;
        default: begin
          vf[v].excess = value;
          vf[v].excess_known = 1;
        end
      endcase
    endfunction

    // backlog saturates; the excess of a doorbell is dropped and flagged
    function void doorbell(int v, longint bytes, longint cycle);
      doorbell_t entry;
      longint room;
      room = BACKLOG_MAX - vf[v].backlog();
      if (bytes > room) begin
        bytes = room;
        overflow_count++;
        if (!overflow_flag) first_overflow_vf = v;
        overflow_flag = 1;
      end
      entry.bytes = bytes;
      entry.cycle = cycle;
      vf[v].doorbells.push_back(entry);
      if (vf[v].backlog() == 0 && bytes > 0) vf[v].pending_since = cycle;
      vf[v].accepted += bytes;
    endfunction

    function longint prefix(int v, int count);
      longint sum;
      sum = 0;
      for (int i = 0; i < count; i++) sum += vf[v].doorbells[i].bytes;
      return sum;
    endfunction

    // every virtual time that a key made in [low, high] may have read
    function automatic void vtimes_between_into(int class_index, longint low, longint high, ref int values[$]);
      longint latest;
      values.delete();
      if (vtime_lost[class_index]) return;
      latest = -1000000;
      foreach (vtime_history[class_index][i]) begin
        if (vtime_history[class_index][i].cycle <= low) latest = vtime_history[class_index][i].cycle;
      end
      if (latest == -1000000) values.push_back(0);
      foreach (vtime_history[class_index][i]) begin
        if (vtime_history[class_index][i].cycle == latest) values.push_back(vtime_history[class_index][i].value);
      end
      foreach (vtime_history[class_index][i]) begin
        if (vtime_history[class_index][i].cycle > low && vtime_history[class_index][i].cycle <= high)
          values.push_back(vtime_history[class_index][i].value);
      end
    endfunction

    // the same virtual times, unwrapped
    function automatic void vtimes_unwrapped_between_into(int class_index, longint low, longint high, ref longint values[$]);
      longint latest;
      values.delete();
      if (vtime_lost[class_index]) return;
      latest = -1000000;
      foreach (vtime_history[class_index][i]) begin
        if (vtime_history[class_index][i].cycle <= low) latest = vtime_history[class_index][i].cycle;
      end
      if (latest == -1000000) values.push_back(0);
      foreach (vtime_history[class_index][i]) begin
        if (vtime_history[class_index][i].cycle == latest) values.push_back(vtime_history[class_index][i].unwrapped);
      end
      foreach (vtime_history[class_index][i]) begin
        if (vtime_history[class_index][i].cycle > low && vtime_history[class_index][i].cycle <= high)
          values.push_back(vtime_history[class_index][i].unwrapped);
      end
    endfunction

    function automatic intq_t vtimes_between(int class_index, longint low, longint high);
      int values[$];
      vtimes_between_into(class_index, low, high, values);
      return values;
    endfunction

    function void lose_vtime(int class_index);
      vtime_lost[class_index] = 1;
      vtime_known[class_index] = 0;
      vtime_options[class_index].delete();
      vtime_options_unwrapped[class_index].delete();
    endfunction

    // every possible virtual time against every tag the pick may have had
    function void move_vtime(int class_index, int tags[$], longint tags_unwrapped[$], int v, longint pick_cycle);
      int results[$];
      longint results_unwrapped[$];
      longint lag;
      longint lag_least;
      bit changed;
      bit seen;
      int moved;

      lag_least = 64'h7fffffffffffffff;
      changed = 0;
      foreach (vtime_options[class_index][o]) begin
        foreach (tags[t]) begin
          lag = tags_unwrapped[t] < 0 ? 0 : vtime_options_unwrapped[class_index][o] - tags_unwrapped[t];
          if (lag < lag_least) lag_least = lag < 0 ? 0 : lag;
          moved = vtime_after(vtime_options[class_index][o], tags[t]);
          if (moved != vtime_options[class_index][o]) changed = 1;
          seen = 0;
          foreach (results[r]) if (results[r] == moved) seen = 1;
          if (!seen) begin
            results.push_back(moved);
            results_unwrapped.push_back(vtime_options_unwrapped[class_index][o] + tag_wrap(moved - vtime_options[class_index][o]));
          end
        end
      end
      if (lag_least > drift_lag_max) drift_lag_max = lag_least;
      if (lag_least >= TAG_HALF && drift_error == "")
        drift_error = $sformatf("VF %0d picked at cycle %0d with tag %0d of class %0d, %0d behind the class's virtual time %0d",
                                v, pick_cycle, tags[0], class_index, lag_least, vtime_options[class_index][0]);
      if (results.size() > 8) begin
        lose_vtime(class_index);
        return;
      end
      vtime_options[class_index] = results;
      vtime_options_unwrapped[class_index] = results_unwrapped;
      vtime_known[class_index] = results.size() == 1;
      vtime[class_index] = results[0];
      vtime_unwrapped[class_index] = results_unwrapped[0];
      if (changed) begin
        foreach (results[r]) vtime_history[class_index].push_back('{pick_cycle, results[r], results_unwrapped[r]});
      end
    endfunction

    // checks one grant at the port and advances the mirror; returns an empty string when it is legal
    function string grant(int v, int bytes, longint cycle);
      vf_state s;
      int index;
      longint sum;
      longint available;
      longint key_low;
      longint key_high;
      longint tokens_low;
      longint tokens_high;
      longint meter_low;
      longint meter_high;
      bit inprof_known;
      bit inprof;
      bit newly;
      bit ambiguous;
      int class_index;
      int inverse;
      int start;
      int tag;
      int candidates[$];
      longint unwrapped_candidates[$];
      longint start_unwrapped;
      longint tag_unwrapped;
      int possible[$];
      longint possible_unwrapped[$];
      bit restart;
      longint key_event;
      grant_record_t record;
      int shard;

      s = vf[v];
      if (bytes < 1 || bytes > GRANT_MAX) return $sformatf("grant of %0d bytes to VF %0d", bytes, v);

      // find the earliest doorbell cut that gives this length at keying
      index = s.cut;
      sum = prefix(v, index);
      while (1) begin
        available = sum - s.granted;
        if (available >= GRANT_MAX && bytes == GRANT_MAX) break;
        if (available == bytes) break;
        if (available > bytes || index >= s.doorbells.size() || s.doorbells[index].cycle >= cycle)
          return $sformatf("VF %0d granted %0d bytes, backlog at keying cannot give that (accepted %0d, granted %0d)",
                           v, bytes, s.accepted, s.granted);
        sum += s.doorbells[index].bytes;
        index++;
      end

      // newly backlogged when the last doorbell of the cut found an empty backlog
      newly = !s.ever_keyed || (index > s.cut && prefix(v, index - 1) == s.granted);
      ambiguous = newly && s.last_grant_cycle >= 0 && s.doorbells[index - 1].cycle <= s.last_grant_cycle + key_window;

      // window in which the key was made
      // a doorbell keys in its own RMW, which may wait behind higher slots; a re-key is in the grant's RMW
      if (newly && index > 0) begin
        key_low = s.doorbells[index - 1].cycle;
        key_high = s.doorbells[index - 1].cycle + doorbell_window;
        if (ambiguous) key_low = s.last_grant_cycle - GRANT_LATENCY - 1;
      end else begin
        key_low = s.last_grant_cycle - GRANT_LATENCY - 1;
        key_high = s.last_grant_cycle + 1;
      end
      if (key_high > cycle - GRANT_LATENCY) key_high = cycle - GRANT_LATENCY;
      if (key_low < 0) key_low = 0;
      if (key_low > key_high) key_low = key_high;
      s.cut = index;

      // meter refresh, then class and charge
      meter_low = meter_at(key_low - 4);
      meter_high = meter_at(key_high);
      tokens_low = s.token_low + (meter_low > s.meter_high ? meter_low - s.meter_high : 0) * s.rate;
      tokens_high = s.token_high + (meter_high - s.meter_low) * s.rate;
      if (tokens_low > s.burst) tokens_low = s.burst;
      if (tokens_high > s.burst) tokens_high = s.burst;
      inprof_known = tokens_low >= bytes || tokens_high < bytes;
      inprof = tokens_low >= bytes;
      if (inprof_known && inprof) begin
        tokens_low -= bytes;
        tokens_high -= bytes;
      end else if (!inprof_known) begin
        tokens_high = (tokens_high - bytes > bytes - 1) ? tokens_high - bytes : bytes - 1;
        tokens_low = 0;
      end
      s.token_low = tokens_low;
      s.token_high = tokens_high;
      s.meter_low = meter_low;
      s.meter_high = meter_high;

      // finish tag, from every virtual time the key may have read
      class_index = inprof ? 1 : 0;
      if (!inprof_known) begin
        s.class_known = 0;
        s.tag_known = 0;
      end else begin
        inverse = inprof ? inverse_used(s.inverse) : inverse_used(s.excess);
        candidates = vtimes_between(class_index, key_low - 2, key_high + 2);
        vtimes_unwrapped_between_into(class_index, key_low - 2, key_high + 2, unwrapped_candidates);
        // a re-key reads the virtual time left by its own pick
        if (!newly && s.rekey_known[class_index]) begin
          candidates = s.rekey_options[class_index];
          unwrapped_candidates = s.rekey_options_unwrapped[class_index];
        end
        restart = newly || !s.class_known || s.key_inprof != inprof;
        tag = -1;
        tag_unwrapped = -1;
        if ((!inprof && !s.excess_known) || candidates.size() == 0 || (!restart && !s.tag_known)) begin
          s.tag_known = 0;
        end else begin
          // a start tag lies at most 8192 ahead of the virtual time it was taken from
          foreach (candidates[i]) begin
            start = restart ? candidates[i] : start_tag(s.finish_tag, candidates[i]);
            start_unwrapped = unwrapped_candidates[i] + tag_wrap(start - candidates[i]);
            possible.push_back(tag_wrap(start + tag_increment(bytes, inverse)));
            possible_unwrapped.push_back(start_unwrapped + tag_increment(bytes, inverse));
            if (i == 0) begin
              tag = start;
              tag_unwrapped = start_unwrapped;
            end else begin
              if (tag != start) tag = -1;
              if (tag_unwrapped != start_unwrapped) tag_unwrapped = -1;
            end
          end
          s.tag_known = tag >= 0;
          s.unwrapped_known = tag_unwrapped >= 0;
          if (s.tag_known) s.finish_tag = tag_wrap(tag + tag_increment(bytes, inverse));
          if (s.tag_known) s.finish_unwrapped = tag_unwrapped + tag_increment(bytes, inverse);
        end
        s.class_known = 1;
        s.key_inprof = inprof;
      end

      // virtual time moves at the pick; a key that fell 2^14 or more behind its class's virtual time has been
      // compared wrongly across the wrap
      if (s.class_known && s.tag_known) begin
        possible = '{s.finish_tag};
        possible_unwrapped = '{s.unwrapped_known ? s.finish_unwrapped : -1};
      end
      if (s.class_known && !vtime_lost[class_index] && possible.size() > 0) begin
        move_vtime(class_index, possible, possible_unwrapped, v, cycle - GRANT_LATENCY);
      end else if (s.class_known) begin
        lose_vtime(class_index);
      end else begin
        lose_vtime(0);
        lose_vtime(1);
      end

      // every key of the class picked while this one was live lies within 2^14 of it, or some compare of two
      // live keys was wrong
      if (s.class_known && s.tag_known && s.unwrapped_known) begin
        for (int i = pick_log[class_index].size() - 1; i >= 0 && i >= pick_log[class_index].size() - 4096; i--) begin
          pick_record_t other;
          longint span;
          other = pick_log[class_index][i];
          if (other.cycle <= key_high + 2) break;
          span = other.unwrapped - s.finish_unwrapped;
          if (span < 0) span = -span;
          if (span > span_max) span_max = span;
          if (span >= TAG_HALF && drift_error == "")
            drift_error = $sformatf("VF %0d (tag %0d of class %0d) picked at cycle %0d while the key of VF %0d, %0d apart, was live",
                                    other.vf, tag_wrap(other.unwrapped), class_index, other.cycle, v, span);
        end
        pick_log[class_index].push_back('{cycle - GRANT_LATENCY, v, s.finish_unwrapped});
      end

      // a key older than this one, in its heap past the bound, must have gone first
      key_event = newly && index > 0 ? s.doorbells[index - 1].cycle : s.last_grant_cycle;
      if (ambiguous && s.last_grant_cycle > key_event) key_event = s.last_grant_cycle;
      record.vf = v;
      record.cycle = cycle;
      record.class_known = s.class_known;
      record.inprof = s.key_inprof;
      record.tag_known = s.tag_known;
      record.tag = s.finish_tag;
      shard = v % shards;
      if (s.class_known && order_error == "") begin
        for (int i = grant_log[shard].size() - 1; i >= 0; i--) begin
          grant_record_t other;
          other = grant_log[shard][i];
          if (other.cycle <= key_event + order_slack) break;
          if (other.vf != v && other.class_known &&
              ((record.inprof && !other.inprof) ||
               (record.inprof == other.inprof && record.tag_known && other.tag_known && tag_older(record.tag, other.tag)))) begin
            order_error = $sformatf("VF %0d (%s tag %0d) granted at cycle %0d before VF %0d (%s tag %0d), keyed by cycle %0d",
                                    other.vf, other.inprof ? "in profile" : "excess", other.tag, other.cycle,
                                    v, record.inprof ? "in profile" : "excess", record.tag, key_event);
            break;
          end
        end
      end
      grant_log[shard].push_back(record);

      for (int c = 0; c < 2; c++) begin
        s.rekey_known[c] = !vtime_lost[c];
        s.rekey_options[c] = vtime_options[c];
        s.rekey_options_unwrapped[c] = vtime_options_unwrapped[c];
      end

      s.ever_keyed = 1;
      s.granted += bytes;
      s.window_granted += bytes;
      if (s.window_granted > GRANTED_MAX) s.window_granted = GRANTED_MAX;
      s.grants++;
      s.last_grant_cycle = cycle;
      s.pending_since = s.backlog() > 0 ? cycle : -1;
      total_grants++;
      return "";
    endfunction

    function bit last_class_inprof(int v);
      return vf[v].class_known && vf[v].key_inprof;
    endfunction
  endclass

endpackage
