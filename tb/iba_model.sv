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

  typedef struct {
    longint cycle;
    int value;
  } vtime_change_t;

  typedef int intq_t[$];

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
    bit vtime_known[2];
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
      vtime_known[0] = 1;
      vtime_known[1] = 1;
      vtime_history[0].delete();
      vtime_history[1].delete();
      total_grants = 0;
      overflow_count = 0;
      first_overflow_vf = 0;
      overflow_flag = 0;
      order_error = "";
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
      int current;
      values.delete();
      if (!vtime_known[class_index]) return;
      current = 0;
      foreach (vtime_history[class_index][i]) begin
        if (vtime_history[class_index][i].cycle <= low) current = vtime_history[class_index][i].value;
      end
      values.push_back(current);
      foreach (vtime_history[class_index][i]) begin
        if (vtime_history[class_index][i].cycle > low && vtime_history[class_index][i].cycle <= high)
          values.push_back(vtime_history[class_index][i].value);
      end
    endfunction

    function automatic intq_t vtimes_between(int class_index, longint low, longint high);
      int values[$];
      vtimes_between_into(class_index, low, high, values);
      return values;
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
        restart = newly || !s.class_known || s.key_inprof != inprof;
        tag = -1;
        if ((!inprof && !s.excess_known) || candidates.size() == 0 || (!restart && !s.tag_known)) begin
          s.tag_known = 0;
        end else begin
          foreach (candidates[i]) begin
            start = restart ? candidates[i] : start_tag(s.finish_tag, candidates[i]);
            if (i == 0) tag = start;
            else if (tag != start) tag = -1;
          end
          s.tag_known = tag >= 0;
          if (s.tag_known) s.finish_tag = tag_wrap(tag + tag_increment(bytes, inverse));
        end
        s.class_known = 1;
        s.key_inprof = inprof;
      end

      // virtual time moves at the pick
      if (s.class_known && s.tag_known && vtime_known[class_index]) begin
        if (vtime_after(vtime[class_index], s.finish_tag) != vtime[class_index]) begin
          vtime[class_index] = s.finish_tag;
          vtime_history[class_index].push_back('{cycle - GRANT_LATENCY, s.finish_tag});
        end
      end else if (s.class_known) begin
        vtime_known[class_index] = 0;
      end else begin
        vtime_known[0] = 0;
        vtime_known[1] = 0;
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
