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
  localparam int START_CLAMP = 4096;
  localparam int BIN_SIZE = 4096;
  localparam int TRACKS_MAX = 6;
  localparam int OWED_QUEUE = 4;
  // in-profile first keys take two of the in-profile queue's four entries
  localparam int INPROF_QUEUE = 2;
  localparam int OWED_REKEY = 8;
  localparam int OWED_BURST = 8;
  localparam int OWED_HISTORY = 64;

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

  // equal keys go to the lower global VF index
  function automatic bit key_index_before(bit a_inprof, int a_tag, int a_vf, bit b_inprof, int b_tag, int b_vf);
    return key_before(a_inprof, a_tag, b_inprof, b_tag) || (a_inprof == b_inprof && a_tag == b_tag && a_vf < b_vf);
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

  // unwrapped tags: bins of 4,096 and the start clamp
  function automatic longint bin_end(longint value);
    longint bin;
    bin = value >= 0 ? value / BIN_SIZE : -((-value + BIN_SIZE - 1) / BIN_SIZE);
    return bin * BIN_SIZE + BIN_SIZE - 1;
  endfunction

  // the design compares the stored finish tag with the virtual time modulo 2^15
  function automatic longint clamp_start(longint finish, longint vtime);
    int distance;
    distance = tag_wrap(finish - vtime);
    if (distance >= TAG_HALF) return vtime;
    if (distance > START_CLAMP) return vtime + START_CLAMP;
    return vtime + distance;
  endfunction

  function automatic longint smaller(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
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
    int newcomer;
  } doorbell_t;

  // a doorbell that made its VF newly backlogged; owe is -1 until decided
  typedef struct {
    longint cycle;
    int vf;
    bit inprof;
    longint first_grant;
    int owe;
  } newcomer_t;

  typedef struct {
    longint cycle;
    int vf;
    longint low;
    longint high;
  } pick_record_t;

  typedef struct {
    int vf;
    longint cycle;
    bit class_known;
    bit inprof;
    bit tag_known;
    int tag;
    bit tag_bounded;
    longint tag_low;
    longint tag_high;
  } grant_record_t;

  // the key a grant took: class, tag interval and the last cycle at which it can have been made
  typedef struct {
    bit class_known;
    bit inprof;
    bit tag_bounded;
    longint tag_low;
    longint tag_high;
    longint made_by;
  } pick_t;

  typedef struct {
    int vf;
    int generation;
    longint made_from;
    longint ready;
    int length_min;
  } pending_key_t;

  // one account of the keys a VF holds; a VF keeps several while the grants seen cannot tell them apart
  //   0  one key, made at a doorbell or at the last grant, evaluated at its grant
  //   1  an excess key of held_len bytes and known tag, with a promotion key possibly beside it
  //   2  a promotion key alone, after its excess key was granted first
  //   3  unknown keys, until the backlog is empty
  class key_track;
    int kind;
    int cut;
    longint token_low;
    longint token_high;
    longint meter_low;
    longint meter_high;
    bit class_known;
    bit key_inprof;
    bit tag_bounded;
    longint finish_low;
    longint finish_high;
    bit rekey_valid;
    longint rekey_low[2];
    longint rekey_high[2];
    int held_len;
    longint held_made_by;
    longint promo_low;
    longint promo_high;
    bit restart_next;
    longint lost_since;

    function key_track copy();
      key_track other;
      other = new();
      other.kind = kind;
      other.cut = cut;
      other.token_low = token_low;
      other.token_high = token_high;
      other.meter_low = meter_low;
      other.meter_high = meter_high;
      other.class_known = class_known;
      other.key_inprof = key_inprof;
      other.tag_bounded = tag_bounded;
      other.finish_low = finish_low;
      other.finish_high = finish_high;
      other.rekey_valid = rekey_valid;
      other.rekey_low = rekey_low;
      other.rekey_high = rekey_high;
      other.held_len = held_len;
      other.held_made_by = held_made_by;
      other.promo_low = promo_low;
      other.promo_high = promo_high;
      other.restart_next = restart_next;
      other.lost_since = lost_since;
      return other;
    endfunction

    function bit same_shape(key_track other);
      return kind == other.kind && cut == other.cut && class_known == other.class_known &&
             key_inprof == other.key_inprof && held_len == other.held_len && restart_next == other.restart_next &&
             rekey_valid == other.rekey_valid && tag_bounded == other.tag_bounded;
    endfunction

    function void widen(key_track other);
      token_low = smaller(token_low, other.token_low);
      token_high = larger(token_high, other.token_high);
      meter_low = smaller(meter_low, other.meter_low);
      meter_high = larger(meter_high, other.meter_high);
      finish_low = smaller(finish_low, other.finish_low);
      finish_high = larger(finish_high, other.finish_high);
      for (int c = 0; c < 2; c++) begin
        rekey_low[c] = smaller(rekey_low[c], other.rekey_low[c]);
        rekey_high[c] = larger(rekey_high[c], other.rekey_high[c]);
      end
      held_made_by = larger(held_made_by, other.held_made_by);
      promo_low = smaller(promo_low, other.promo_low);
      promo_high = larger(promo_high, other.promo_high);
      lost_since = smaller(lost_since, other.lost_since);
    endfunction
  endclass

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
    bit ever_keyed;
    longint grants;
    longint last_grant_cycle;
    longint pending_since;
    key_track tracks[$];
    int generation;
    int newcomer_entry;

    // summary of the tracks, as the state and usage words hold it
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

    // bounds of the live keys' tags, for the floor
    bit live_low_on[2];
    longint live_low[2];
    bit live_high_on[2];
    longint live_high[2];

    function new();
      reset();
    endfunction

    function void reset();
      key_track first;
      inverse = 0;
      rate = 0;
      burst = 0;
      excess = 0;
      excess_known = 1;
      doorbells.delete();
      accepted = 0;
      granted = 0;
      window_granted = 0;
      ever_keyed = 0;
      grants = 0;
      last_grant_cycle = -1;
      pending_since = -1;
      generation = 0;
      newcomer_entry = -1;
      first = new();
      first.kind = 0;
      first.cut = 0;
      first.token_low = 0;
      first.token_high = 0;
      first.meter_low = 0;
      first.meter_high = 0;
      first.class_known = 1;
      first.key_inprof = 0;
      first.tag_bounded = 1;
      first.finish_low = 0;
      first.finish_high = 0;
      first.rekey_valid = 0;
      first.held_len = 0;
      first.restart_next = 0;
      first.lost_since = 0;
      tracks.delete();
      tracks.push_back(first);
      live_low_on = '{0, 0};
      live_high_on = '{0, 0};
      summarize();
    endfunction

    function longint backlog();
      return accepted - granted;
    endfunction

    function longint accepted_by(longint cycle);
      longint sum;
      sum = accepted;
      for (int i = doorbells.size() - 1; i >= 0 && doorbells[i].cycle > cycle; i--) sum -= doorbells[i].bytes;
      return sum;
    endfunction

    // first cycle at which the accepted bytes reached a total
    function longint accepted_reached(longint total);
      longint sum;
      sum = 0;
      foreach (doorbells[i]) begin
        sum += doorbells[i].bytes;
        if (sum >= total) return doorbells[i].cycle;
      end
      return 64'h3fffffffffffffff;
    endfunction

    function void summarize();
      key_track first;
      first = tracks[0];
      token_low = first.token_low;
      token_high = first.token_high;
      meter_low = first.meter_low;
      meter_high = first.meter_high;
      class_known = first.class_known;
      key_inprof = first.key_inprof;
      tag_known = first.tag_bounded && first.finish_low == first.finish_high;
      foreach (tracks[i]) begin
        token_low = smaller(token_low, tracks[i].token_low);
        token_high = larger(token_high, tracks[i].token_high);
        meter_low = smaller(meter_low, tracks[i].meter_low);
        meter_high = larger(meter_high, tracks[i].meter_high);
        if (!tracks[i].class_known || tracks[i].key_inprof != first.key_inprof) class_known = 0;
        if (!tracks[i].tag_bounded || tracks[i].finish_low != first.finish_low || tracks[i].finish_high != first.finish_low)
          tag_known = 0;
      end
      finish_tag = tag_wrap(first.finish_low);
      unwrapped_known = tag_known;
      finish_unwrapped = first.finish_low;
    endfunction

    // a promotion key may stand beside the VF's excess key without a grant of it seen yet
    function bit promotion_possible();
      if (backlog() < 2 || burst < 1) return 0;
      foreach (tracks[i]) if (tracks[i].kind == 1 || tracks[i].kind == 3 || (tracks[i].kind == 0 && rate > 0)) return 1;
      return 0;
    endfunction
  endclass

  class iba_model;
    vf_state vf[VFS];

    // each class's virtual time as an interval of unwrapped values, with its history by pick cycle
    longint vtime_low[2];
    longint vtime_high[2];
    longint history_cycle[2][$];
    longint history_low[2][$];
    longint history_high[2][$];
    int vtime[2];
    longint vtime_unwrapped[2];
    bit vtime_known[2];

    int live_low_count[2][longint];
    int live_high_count[2][longint];
    pending_key_t pending_keys[$];

    longint meter_by_cycle[$];
    longint total_grants;
    longint overflow_count;
    int first_overflow_vf;
    bit overflow_flag;
    int key_window;
    int doorbell_window;
    int order_slack;
    string order_error;
    bit ties_by_index = 1;
    string drift_error;
    longint drift_lag_max;
    longint span_max;
    longint floor_held;
    pick_record_t pick_log[2][$];
    grant_record_t grant_log[MAX_SHARDS][$];
    int shards;

    // backlogged VFs of each shard, with the cycles at which the count changed, and the doorbells that made them so
    int backlogged[MAX_SHARDS];
    longint crowd_cycle[MAX_SHARDS][$];
    int crowd_count[MAX_SHARDS][$];
    newcomer_t newcomers[MAX_SHARDS][$];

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
        vf[v].tracks[0].meter_low = meter_now;
        vf[v].tracks[0].meter_high = meter_now;
        vf[v].summarize();
      end
      for (int c = 0; c < 2; c++) begin
        vtime_low[c] = 0;
        vtime_high[c] = 0;
        history_cycle[c].delete();
        history_low[c].delete();
        history_high[c].delete();
        history_cycle[c].push_back(-64'sd1000000);
        history_low[c].push_back(0);
        history_high[c].push_back(0);
        live_low_count[c].delete();
        live_high_count[c].delete();
      end
      pending_keys.delete();
      summarize_vtime();
      total_grants = 0;
      overflow_count = 0;
      first_overflow_vf = 0;
      overflow_flag = 0;
      order_error = "";
      drift_error = "";
      drift_lag_max = 0;
      span_max = 0;
      floor_held = 0;
      pick_log[0].delete();
      pick_log[1].delete();
      foreach (grant_log[i]) grant_log[i].delete();
      foreach (backlogged[i]) begin
        backlogged[i] = 0;
        crowd_cycle[i].delete();
        crowd_count[i].delete();
        crowd_cycle[i].push_back(-64'sd1000000);
        crowd_count[i].push_back(0);
        newcomers[i].delete();
      end
    endfunction

    function void count_backlogged(int shard, int change, longint cycle);
      backlogged[shard] += change;
      crowd_cycle[shard].push_back(cycle);
      crowd_count[shard].push_back(backlogged[shard]);
    endfunction

    // a key is owed only while the shard's excess queue holds four keys, each of another backlogged VF
    function bit crowded(int shard, longint first, longint last, int count = OWED_QUEUE + 1);
      int low;
      int high;
      int middle;
      low = 0;
      high = crowd_cycle[shard].size() - 1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (crowd_cycle[shard][middle] <= first) low = middle;
        else high = middle - 1;
      end
      for (int i = low; i < crowd_cycle[shard].size() && crowd_cycle[shard][i] <= last; i++)
        if (crowd_count[shard][i] >= count) return 1;
      return 0;
    endfunction

    // a pick of the shard registered in [first, last]
    function bit picked(int shard, longint first, longint last);
      int low;
      int high;
      int middle;
      low = 0;
      high = grant_log[shard].size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (grant_log[shard][middle].cycle - GRANT_LATENCY < first) low = middle + 1;
        else high = middle;
      end
      return low < grant_log[shard].size() && grant_log[shard][low].cycle - GRANT_LATENCY <= last;
    endfunction

    function longint last_pick_before(int shard, longint cycle);
      for (int i = grant_log[shard].size() - 1; i >= 0; i--)
        if (grant_log[shard][i].cycle - GRANT_LATENCY < cycle) return grant_log[shard][i].cycle - GRANT_LATENCY;
      return -64'sd1000000;
    endfunction

    // whether the newcomer of a doorbell at the given cycle can have found no room for its key: an excess key four
    // keys in the shard's excess queue, an in-profile key two in the in-profile queue. Each queue feeds the heap one
    // key in two cycles, so without a pick of the shard nearby, a heap that can fill or a key owed before, the excess
    // queue holds four keys only after a burst of eight excess newcomers, and the in-profile queue two only after a
    // burst of in-profile newcomers that outruns the heap steps. Promotion keys in the in-profile queue are not
    // counted.
    function bit owe_possible(int shard, longint first, int v, bit inprof, int self);
      longint last;
      longint since;
      int excess_keys;
      int inprof_keys;
      last = first + doorbell_window;
      if (!crowded(shard, first, last)) return 0;
      if (picked(shard, first - OWED_HISTORY, last) || crowded(shard, first, last, VFS / shards - 1)) return 1;

      since = last_pick_before(shard, first - OWED_HISTORY);
      excess_keys = 0;
      inprof_keys = 0;
      for (int i = newcomers[shard].size() - 1; i >= 0; i--) begin
        newcomer_t other;
        other = newcomers[shard][i];
        if (other.cycle <= since) break;
        if (i == self || other.cycle > last) continue;
        if (other.inprof) inprof_keys++;
        else if (other.cycle >= first - OWED_HISTORY) excess_keys++;
      end
      if (inprof) return inprof_burst(shard, first, last, self);
      if (excess_keys + 1 >= OWED_BURST) return 1;

      // an owed key of another VF, made at a scrub, can fill the queue
      for (int i = (self >= 0 ? self : newcomers[shard].size()) - 1; i >= 0; i--) begin
        newcomer_t other;
        other = newcomers[shard][i];
        if (other.cycle > first || other.vf == v) continue;
        if (other.first_grant >= 0 && other.first_grant <= first - OWED_HISTORY) continue;
        if (vf[other.vf].newcomer_entry != i && other.first_grant < 0) continue;
        if (newcomer_owe(shard, i)) return 1;
      end
      return 0;
    endfunction

    // whether in-profile newcomers came fast enough to leave three keys in the in-profile queue, which a heap step
    // drains by one every other cycle while the heap has room
    function bit inprof_burst(int shard, longint first, longint last, int self);
      int burst;
      burst = 1;
      for (int i = newcomers[shard].size() - 1; i >= 0; i--) begin
        newcomer_t other;
        other = newcomers[shard][i];
        if (i == self || other.cycle > last || !other.inprof) continue;
        if (other.cycle < first - OWED_HISTORY) break;
        burst++;
        if (burst - (last - other.cycle) / 2 >= INPROF_QUEUE) return 1;
      end
      return 0;
    endfunction

    function bit newcomer_owe(int shard, int index);
      if (newcomers[shard][index].owe < 0)
        newcomers[shard][index].owe = owe_possible(shard, newcomers[shard][index].cycle, newcomers[shard][index].vf,
                                                   newcomers[shard][index].inprof, index);
      return newcomers[shard][index].owe == 1;
    endfunction

    function void summarize_vtime();
      for (int c = 0; c < 2; c++) begin
        vtime_known[c] = vtime_low[c] == vtime_high[c];
        vtime[c] = tag_wrap(vtime_low[c]);
        vtime_unwrapped[c] = vtime_low[c];
      end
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

    // last history entry at or before a cycle
    function int history_index(int c, longint cycle);
      int low;
      int high;
      int middle;
      low = 0;
      high = history_cycle[c].size() - 1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (history_cycle[c][middle] <= cycle) low = middle;
        else high = middle - 1;
      end
      return low;
    endfunction

    function longint vtime_low_at(int c, longint cycle);
      return history_low[c][history_index(c, cycle)];
    endfunction

    function longint vtime_high_at(int c, longint cycle);
      return history_high[c][history_index(c, cycle)];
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

    function void inverse_range(vf_state s, int c, output int low, output int high);
      if (c == 1) begin
        low = inverse_used(s.inverse);
        high = low;
      end else if (s.excess_known) begin
        low = inverse_used(s.excess);
        high = low;
      end else begin
        low = INVERSE_MIN;
        high = INVERSE_MAX;
      end
    endfunction

    // live-key bounds of one VF, kept in ordered counts so that the oldest bound is the first index
    function void set_live(int v, int c, bit low_on, longint low, bit high_on, longint high);
      vf_state s;
      s = vf[v];
      if (s.live_low_on[c]) begin
        live_low_count[c][s.live_low[c]]--;
        if (live_low_count[c][s.live_low[c]] == 0) live_low_count[c].delete(s.live_low[c]);
      end
      if (s.live_high_on[c]) begin
        live_high_count[c][s.live_high[c]]--;
        if (live_high_count[c][s.live_high[c]] == 0) live_high_count[c].delete(s.live_high[c]);
      end
      s.live_low_on[c] = low_on;
      s.live_low[c] = low;
      s.live_high_on[c] = high_on;
      s.live_high[c] = high;
      if (low_on) live_low_count[c][low]++;
      if (high_on) live_high_count[c][high]++;
    endfunction

    function bit surely_excess(vf_state s, key_track t);
      return s.burst == 0 || (s.rate == 0 && t.token_high == 0);
    endfunction

    // backlog saturates; the excess of a doorbell is dropped and flagged
    function void doorbell(int v, longint bytes, longint cycle);
      doorbell_t entry;
      longint room;
      bit newly;
      room = BACKLOG_MAX - vf[v].backlog();
      if (bytes > room) begin
        bytes = room;
        overflow_count++;
        if (!overflow_flag) first_overflow_vf = v;
        overflow_flag = 1;
      end
      newly = vf[v].backlog() == 0 && bytes > 0;
      entry.bytes = bytes;
      entry.cycle = cycle;
      entry.newcomer = -1;
      if (newly) begin
        newcomer_t arrival;
        longint tokens;
        arrival.cycle = cycle;
        arrival.vf = v;
        arrival.first_grant = -1;
        arrival.owe = -1;
        arrival.inprof = vf[v].burst >= GRANT_MAX;
        foreach (vf[v].tracks[i]) begin
          tokens = vf[v].tracks[i].token_low + (meter_at(cycle - 4) > vf[v].tracks[i].meter_high ?
                   meter_at(cycle - 4) - vf[v].tracks[i].meter_high : 0) * vf[v].rate;
          if (tokens < GRANT_MAX) arrival.inprof = 0;
        end
        entry.newcomer = newcomers[v % shards].size();
        vf[v].newcomer_entry = entry.newcomer;
        newcomers[v % shards].push_back(arrival);
        vf[v].pending_since = cycle;
        count_backlogged(v % shards, 1, cycle);
      end
      vf[v].doorbells.push_back(entry);
      vf[v].accepted += bytes;

      // a newly backlogged VF starts from the virtual time of its class
      if (newly) begin
        bit excess_only;
        excess_only = 1;
        foreach (vf[v].tracks[i]) if (!surely_excess(vf[v], vf[v].tracks[i])) excess_only = 0;
        vf[v].generation++;
        set_live(v, 0, 1, vtime_low_at(0, cycle - 4) + 1, 0, 0);
        set_live(v, 1, !excess_only, vtime_low_at(1, cycle - 4) + 1, 0, 0);
      end
    endfunction

    // a doorbell's arrival, as the ports show it
    function longint entered(vf_state s, int index, longint cycle);
      return s.doorbells[index].cycle;
    endfunction

    function longint prefix(int v, int count);
      longint sum;
      sum = 0;
      for (int i = 0; i < count; i++) sum += vf[v].doorbells[i].bytes;
      return sum;
    endfunction

    // whether a doorbell or scrub RMW in [first, last] can promote the VF, and its tokens after that RMW
    function bit promotion_window(vf_state s, key_track t, int length, longint first, longint last, output longint at,
                                  output longint tokens_low, output longint tokens_high, output longint meters_low,
                                  output longint meters_high);
      longint needed;
      longint reached;
      longint low;
      longint high;
      longint middle;
      if (s.burst < length || last < first) return 0;
      if (s.accepted_by(last - 4) - s.granted < 2 * length) return 0;
      tokens_high = t.token_high + (meter_at(last) - t.meter_low) * s.rate;
      if (tokens_high > s.burst) tokens_high = s.burst;
      if (tokens_high < length) return 0;

      // earliest cycle at which the tokens can cover the length
      low = first;
      high = last;
      while (low < high) begin
        middle = (low + high) / 2;
        needed = t.token_high + (meter_at(middle) - t.meter_low) * s.rate;
        if (needed >= length) high = middle;
        else low = middle + 1;
      end
      at = low;
      reached = s.accepted_reached(s.granted + 2 * length) + 2;
      if (reached > at) at = reached;
      if (at > last) return 0;

      meters_low = meter_at(at - 4);
      meters_high = meter_at(last);
      tokens_low = t.token_low + (meters_low > t.meter_high ? meters_low - t.meter_high : 0) * s.rate;
      if (tokens_low > s.burst) tokens_low = s.burst;
      tokens_low = (tokens_low > length ? tokens_low : length) - length;
      tokens_high -= length;
      return 1;
    endfunction

    // tag interval of a key of one class from a start interval
    function void key_tag(vf_state s, int c, int length, bit bounded, longint start_low, longint start_high,
                          output bit tag_bounded, output longint tag_low, output longint tag_high);
      int inverse_low;
      int inverse_high;
      inverse_range(s, c, inverse_low, inverse_high);
      tag_bounded = bounded;
      tag_low = start_low + tag_increment(length, inverse_low);
      tag_high = start_high + tag_increment(length, inverse_high);
    endfunction

    function void promotion_tag(vf_state s, int length, longint first, longint last, output pick_t granted);
      granted.class_known = 1;
      granted.inprof = 1;
      key_tag(s, 1, length, 1, vtime_low_at(1, first - 2), vtime_high_at(1, last + 2), granted.tag_bounded,
              granted.tag_low, granted.tag_high);
      granted.made_by = last;
    endfunction

    // the grants that one track allows for this grant, each with the track that follows it
    function void expand(int v, key_track t, int bytes, longint cycle, ref key_track next[$], ref pick_t picks[$],
                         ref string failure);
      vf_state s;
      longint pick;
      key_track follow;
      pick_t granted;
      longint at;
      longint tokens_low;
      longint tokens_high;
      longint meters_low;
      longint meters_high;

      s = vf[v];
      pick = cycle - GRANT_LATENCY;

      case (t.kind)
        0: begin
          int index;
          longint sum;
          longint available;
          bit newly;
          bit ambiguous;
          longint arrival;
          int empty_at;
          longint running;
          longint found_empty;
          bit later_bytes;
          bit may_owe;
          bit owed_rekey;
          int explained;
          int cases;
          bit case_newly[2];
          longint case_low[2];
          longint case_high[2];
          longint key_low;
          longint key_high;
          longint refreshed_low;
          longint refreshed_high;

          // find the earliest doorbell cut that gives this length at keying
          index = t.cut;
          sum = prefix(v, index);
          while (1) begin
            available = sum - s.granted;
            if (available >= GRANT_MAX && bytes == GRANT_MAX) break;
            if (available == bytes) break;
            if (available > bytes || index >= s.doorbells.size() || s.doorbells[index].cycle >= cycle) begin
              failure = $sformatf("VF %0d granted %0d bytes, backlog at keying cannot give that (accepted %0d, granted %0d)",
                                  v, bytes, s.accepted, s.granted);
              return;
            end
            sum += s.doorbells[index].bytes;
            index++;
          end

          // the last doorbell of the cut that can have found the backlog empty
          empty_at = -1;
          running = prefix(v, t.cut);
          for (int i = t.cut; i < index; i++) begin
            if (running == s.granted && s.doorbells[i].bytes > 0) empty_at = i;
            running += s.doorbells[i].bytes;
          end
          arrival = 0;
          if (index > 0) arrival = entered(s, index - 1, cycle);
          found_empty = empty_at >= 0 ? entered(s, empty_at, cycle) : arrival;
          later_bytes = empty_at >= 0 && empty_at < index - 1;

          // a newly backlogged VF whose shard holds four excess-queue keys is owed its key, which a later scrub
          // makes from the backlog and the virtual time of then, so the key can hold the later doorbells of the cut
          may_owe = 0;
          if (empty_at >= 0) begin
            if (s.doorbells[empty_at].newcomer >= 0) may_owe = newcomer_owe(v % shards, s.doorbells[empty_at].newcomer);
            else may_owe = owe_possible(v % shards, found_empty, v, 0, -1);
          end

          // newly backlogged when a doorbell of the cut found an empty backlog; a doorbell accepted close to the grant
          // that emptied the backlog may have found it empty or not, and both are followed
          newly = !s.ever_keyed || (empty_at >= 0 && (!later_bytes || may_owe));
          ambiguous = newly && s.last_grant_cycle >= 0 && found_empty <= s.last_grant_cycle + key_window;
          cases = 0;
          if (newly && index > 0 &&
              !(s.ever_keyed && found_empty < s.last_grant_cycle - GRANT_LATENCY - doorbell_window)) begin
            // a doorbell keys in its own RMW, which may wait behind higher slots
            case_newly[cases] = 1;
            case_low[cases] = arrival;
            case_high[cases] = may_owe ? pick : arrival + doorbell_window;
            if (ambiguous) case_low[cases] = s.last_grant_cycle - GRANT_LATENCY - 1;
            cases++;
          end
          owed_rekey = 0;
          if (!newly || (s.ever_keyed && arrival <= s.last_grant_cycle)) begin
            // a re-key is in the grant's RMW
            owed_rekey = crowded(v % shards, s.last_grant_cycle - GRANT_LATENCY - 1, s.last_grant_cycle + 1, OWED_REKEY + 1);
            case_newly[cases] = 0;
            case_low[cases] = s.last_grant_cycle - GRANT_LATENCY - 1;
            case_high[cases] = s.last_grant_cycle + 1;
            cases++;
          end

          // a re-key that found the excess queue full, eight keys of other VFs, is owed like a first key; it is
          // followed only where no other account explains the grant
          explained = next.size();
          for (int k = 0; k <= cases; k++) begin
            if (k == cases) begin
              if (!owed_rekey || next.size() != explained) break;
              case_newly[k % 2] = 1;
              case_low[k % 2] = s.last_grant_cycle - GRANT_LATENCY - 1;
              case_high[k % 2] = pick;
            end
            newly = case_newly[k % 2];
            key_low = case_low[k % 2];
            key_high = case_high[k % 2];
            if (key_high > cycle - GRANT_LATENCY) key_high = cycle - GRANT_LATENCY;
            if (key_low < 0) key_low = 0;
            if (key_low > key_high) key_low = key_high;

            // meter refresh at keying
            meters_low = meter_at(key_low - 4);
            meters_high = meter_at(key_high);
            refreshed_low = t.token_low + (meters_low > t.meter_high ? meters_low - t.meter_high : 0) * s.rate;
            refreshed_high = t.token_high + (meters_high - t.meter_low) * s.rate;
            if (refreshed_low > s.burst) refreshed_low = s.burst;
            if (refreshed_high > s.burst) refreshed_high = s.burst;

            for (int c = 1; c >= 0; c--) begin
              longint vtime_first;
              longint vtime_last;
              bit restart;
              bit start_bounded;
              longint start_low;
              longint start_high;
              bit tag_bounded;
              longint tag_low;
              longint tag_high;

              if (c == 1 && refreshed_high < bytes) continue;
              if (c == 0 && refreshed_low >= bytes) continue;

              // start tag from every virtual time the key may have read; a re-key reads the one left by its own pick
              if (!newly && t.rekey_valid) begin
                vtime_first = t.rekey_low[c];
                vtime_last = t.rekey_high[c];
              end else begin
                vtime_first = vtime_low_at(c, key_low - 2);
                vtime_last = vtime_high_at(c, key_high + 2);
              end
              restart = newly || !t.class_known || t.key_inprof != c || t.restart_next;
              start_bounded = 1;
              if (restart) begin
                start_low = vtime_first;
                start_high = vtime_last;
              end else if (!t.tag_bounded || t.finish_high - vtime_first >= TAG_HALF || vtime_last - t.finish_low >= TAG_HALF) begin
                start_bounded = 0;
                start_low = vtime_first;
                start_high = vtime_last + START_CLAMP;
              end else begin
                start_low = clamp_start(t.finish_low, vtime_first);
                start_high = clamp_start(t.finish_high, vtime_last);
              end
              key_tag(s, c, bytes, start_bounded, start_low, start_high, tag_bounded, tag_low, tag_high);

              // the key itself is granted
              follow = t.copy();
              follow.kind = 0;
              follow.cut = index;
              follow.meter_low = meters_low;
              follow.meter_high = meters_high;
              if (c == 1) begin
                follow.token_low = (refreshed_low > bytes ? refreshed_low : bytes) - bytes;
                follow.token_high = refreshed_high - bytes;
              end else begin
                follow.token_low = refreshed_low;
                follow.token_high = refreshed_high < bytes - 1 ? refreshed_high : bytes - 1;
              end
              follow.class_known = 1;
              follow.key_inprof = c;
              follow.tag_bounded = tag_bounded;
              follow.finish_low = tag_low;
              follow.finish_high = tag_high;
              follow.restart_next = 0;
              follow.rekey_valid = 1;
              follow.held_len = 0;
              granted.class_known = 1;
              granted.inprof = c;
              granted.tag_bounded = tag_bounded;
              granted.tag_low = tag_low;
              granted.tag_high = tag_high;
              // no port shows when a doorbell leaves the intake for its shard, which can hold it while the
              // shard admits no key (specification, section Key admission), so a newly backlogged key counts
              // as made only at its pick for the order of older keys
              granted.made_by = newly ? pick : key_high;
              next.push_back(follow);
              picks.push_back(granted);

              // an excess key may have been promoted after it was made
              if (c == 0) begin
                key_track excess_key;
                excess_key = follow.copy();
                if (promotion_window(s, excess_key, bytes, key_low + 1, pick - 3, at, tokens_low, tokens_high,
                                     meters_low, meters_high) && s.backlog() - bytes >= bytes) begin
                  follow = excess_key.copy();
                  follow.kind = 1;
                  follow.held_len = bytes;
                  follow.held_made_by = key_high;
                  follow.promo_low = pick;
                  follow.token_low = tokens_low;
                  follow.token_high = tokens_high;
                  follow.meter_low = meters_low;
                  follow.meter_high = meters_high;
                  follow.rekey_valid = 0;
                  promotion_tag(s, bytes, at, pick - 3, granted);
                  next.push_back(follow);
                  picks.push_back(granted);
                end
                if (promotion_window(s, excess_key, bytes, key_low + 1, pick + 1, at, tokens_low, tokens_high,
                                     meters_low, meters_high) && s.backlog() - bytes >= bytes) begin
                  follow = excess_key.copy();
                  follow.kind = 2;
                  follow.held_len = bytes;
                  follow.held_made_by = key_high;
                  follow.promo_low = at;
                  follow.promo_high = pick + 1;
                  follow.token_low = tokens_low;
                  follow.token_high = tokens_high;
                  follow.meter_low = meters_low;
                  follow.meter_high = meters_high;
                  follow.key_inprof = 1;
                  follow.restart_next = 1;
                  follow.rekey_valid = 0;
                  follow.tag_bounded = 0;
                  next.push_back(follow);
                  picks.push_back(granted_excess(tag_bounded, tag_low, tag_high, key_high));
                end
              end
            end
          end
          if (next.size() == 0 && failure == "")
            failure = $sformatf("VF %0d granted %0d bytes, no class fits its tokens", v, bytes);
        end

        1: begin
          if (bytes != t.held_len) begin
            failure = $sformatf("VF %0d granted %0d bytes while its excess key holds %0d", v, bytes, t.held_len);
            return;
          end

          // another promotion key
          if (promotion_window(s, t, bytes, t.promo_low, pick - 3, at, tokens_low, tokens_high, meters_low, meters_high) &&
              s.backlog() - bytes >= bytes) begin
            follow = t.copy();
            follow.promo_low = pick;
            follow.token_low = tokens_low;
            follow.token_high = tokens_high;
            follow.meter_low = meters_low;
            follow.meter_high = meters_high;
            promotion_tag(s, bytes, at, pick - 3, granted);
            next.push_back(follow);
            picks.push_back(granted);
          end

          // the excess key, alone
          follow = t.copy();
          follow.kind = 0;
          follow.rekey_valid = 1;
          follow.held_len = 0;
          next.push_back(follow);
          picks.push_back(granted_excess(t.tag_bounded, t.finish_low, t.finish_high, t.held_made_by));

          // the excess key first, its promotion key still on the way to the heap
          if (promotion_window(s, t, bytes, t.promo_low, pick + 1, at, tokens_low, tokens_high, meters_low, meters_high) &&
              s.backlog() - bytes >= bytes) begin
            follow = t.copy();
            follow.kind = 2;
            follow.promo_low = at;
            follow.promo_high = pick + 1;
            follow.token_low = tokens_low;
            follow.token_high = tokens_high;
            follow.meter_low = meters_low;
            follow.meter_high = meters_high;
            follow.key_inprof = 1;
            follow.restart_next = 1;
            follow.tag_bounded = 0;
            next.push_back(follow);
            picks.push_back(granted_excess(t.tag_bounded, t.finish_low, t.finish_high, t.held_made_by));
          end
        end

        2: begin
          if (bytes != t.held_len) begin
            failure = $sformatf("VF %0d granted %0d bytes while its promotion key holds %0d", v, bytes, t.held_len);
            return;
          end
          promotion_tag(s, bytes, t.promo_low, t.promo_high, granted);
          follow = t.copy();
          follow.kind = 0;
          follow.rekey_valid = 1;
          follow.held_len = 0;
          next.push_back(follow);
          picks.push_back(granted);
        end

        default: begin
          follow = t.copy();
          if (s.backlog() == bytes) begin
            follow.kind = 0;
            follow.cut = s.doorbells.size();
            follow.class_known = 0;
            follow.tag_bounded = 0;
            follow.rekey_valid = 0;
            follow.token_low = 0;
            follow.token_high = s.burst;
            follow.meter_low = meter_at(cycle);
            follow.meter_high = meter_at(cycle);
          end
          granted.class_known = 0;
          granted.inprof = 0;
          granted.tag_bounded = 0;
          granted.tag_low = 0;
          granted.tag_high = 0;
          granted.made_by = cycle;
          next.push_back(follow);
          picks.push_back(granted);
        end
      endcase
    endfunction

    function string class_name(bit inprof);
      if (inprof) return "in profile";
      return "excess";
    endfunction

    function pick_t granted_excess(bit bounded, longint low, longint high, longint made_by);
      pick_t granted;
      granted.class_known = 1;
      granted.inprof = 0;
      granted.tag_bounded = bounded;
      granted.tag_low = low;
      granted.tag_high = high;
      granted.made_by = made_by;
      return granted;
    endfunction

    // a pick moves its class's virtual time forward to its tag, but never past the floor that the oldest bin of live
    // keys sets; the floor is known only to an interval, from bounds of the live keys' tags
    function void move_vtime(int c, bit bounded, longint tag_low, longint tag_high, bit maybe_other, int v, longint pick);
      longint earlier_low;
      longint earlier_high;
      longint floor_low;
      longint floor_high;
      longint lowest;
      longint oldest;
      longint new_low;
      longint new_high;
      longint lag;

      earlier_low = vtime_low_at(c, pick - 9);
      earlier_high = vtime_high_at(c, pick - 7);
      floor_high = bin_end(earlier_high + 1);
      if (live_high_count[c].first(oldest)) floor_high = smaller(floor_high, bin_end(oldest));
      lowest = earlier_low + 1;
      if (live_low_count[c].first(oldest)) lowest = smaller(lowest, oldest);
      floor_low = larger(bin_end(vtime_low[c] - 4095), bin_end(lowest));

      if (!maybe_other && bounded) begin
        lag = vtime_low[c] - tag_high;
        if (lag > drift_lag_max) drift_lag_max = lag;
        if (lag >= TAG_HALF && drift_error == "")
          drift_error = $sformatf("VF %0d picked at cycle %0d with tag %0d of class %0d, %0d behind the class's virtual time %0d",
                                  v, pick, tag_wrap(tag_high), c, lag, tag_wrap(vtime_low[c]));
      end

      new_high = larger(vtime_high[c], bounded ? smaller(tag_high, floor_high) : floor_high);
      new_low = (maybe_other || !bounded) ? vtime_low[c] : larger(vtime_low[c], smaller(tag_low, floor_low));
      if (bounded && !maybe_other && tag_low > floor_high) floor_held++;
      if (new_low != vtime_low[c] || new_high != vtime_high[c]) begin
        vtime_low[c] = new_low;
        vtime_high[c] = new_high;
        history_cycle[c].push_back(pick);
        history_low[c].push_back(new_low);
        history_high[c].push_back(new_high);
      end
    endfunction

    // doorbell keys whose window has closed start from the virtual time of their class, so their tags are bounded
    // both ways; the upper bound counts only where the class is certain
    function void settle_pending(longint pick);
      while (pending_keys.size() > 0 && pending_keys[0].ready <= pick) begin
        pending_key_t entry;
        vf_state s;
        bit excess_only;
        int inverse_low;
        int inverse_high;
        entry = pending_keys.pop_front();
        s = vf[entry.vf];
        if (s.generation == entry.generation && s.backlog() > 0) begin
          excess_only = 1;
          foreach (s.tracks[i]) if (!surely_excess(s, s.tracks[i])) excess_only = 0;
          inverse_range(s, 0, inverse_low, inverse_high);
          set_live(entry.vf, 0, 1, vtime_low_at(0, entry.made_from) + tag_increment(entry.length_min, inverse_low),
                   excess_only, vtime_high_at(0, entry.ready - 2) + tag_increment(GRANT_MAX, inverse_high));
          inverse_range(s, 1, inverse_low, inverse_high);
          if (!excess_only)
            set_live(entry.vf, 1, 1, vtime_low_at(1, entry.made_from) + tag_increment(entry.length_min, inverse_low), 0, 0);
        end
      end
    endfunction

    // live-key bounds of a VF from its tracks after a grant; before the move only keys already live at the pick count,
    // after it the re-key reads the virtual time that the pick left
    function void track_bounds(int v, longint pick, bit after_move);
      vf_state s;
      bit low_on[2];
      longint low[2];
      bit high_all[2];
      longint high[2];
      int length_min;
      s = vf[v];
      length_min = s.backlog() < GRANT_MAX ? int'(s.backlog()) : GRANT_MAX;
      for (int c = 0; c < 2; c++) begin
        low_on[c] = 0;
        low[c] = 0;
        high_all[c] = after_move && s.backlog() > 0;
        high[c] = -64'sh3fffffffffffffff;
      end
      if (s.backlog() > 0) begin
        foreach (s.tracks[i]) begin
          key_track t;
          longint bound[2];
          bit on[2];
          int inverse_low;
          int inverse_high;
          t = s.tracks[i];
          on = '{0, 0};
          case (t.kind)
            0: begin
              if (after_move) begin
                for (int c = 0; c < 2; c++) begin
                  bit restart;
                  longint start_low;
                  longint start_high;
                  restart = !t.class_known || t.key_inprof != c || t.restart_next || !t.tag_bounded;
                  start_low = restart ? t.rekey_low[c] : clamp_start(t.finish_low, t.rekey_low[c]);
                  start_high = restart ? t.rekey_high[c] + (t.tag_bounded || !t.class_known || t.key_inprof != c ||
                               t.restart_next ? 0 : START_CLAMP) : clamp_start(t.finish_high, t.rekey_high[c]);
                  inverse_range(s, c, inverse_low, inverse_high);
                  on[c] = c == 0 || !surely_excess(s, t);
                  bound[c] = (t.rekey_valid ? start_low : vtime_low_at(c, pick - 4)) + tag_increment(length_min, inverse_low);
                  if (c == 1 && s.rate > 0) bound[c] = smaller(bound[c], vtime_low[1] + tag_increment(length_min, inverse_low));
                  if (c == 0 && surely_excess(s, t) && t.rekey_valid)
                    high[0] = larger(high[0], start_high + tag_increment(GRANT_MAX, inverse_high));
                  else
                    high_all[c] = 0;
                end
              end else begin
                high_all = '{0, 0};
              end
            end
            1: begin
              on[0] = 1;
              bound[0] = t.tag_bounded ? t.finish_low : vtime_low_at(0, t.held_made_by - 30) + 1;
              if (after_move) begin
                inverse_range(s, 1, inverse_low, inverse_high);
                on[1] = 1;
                bound[1] = vtime_low[1] + tag_increment(t.held_len, inverse_low);
              end
              if (t.tag_bounded) high[0] = larger(high[0], t.finish_high);
              else high_all[0] = 0;
              high_all[1] = 0;
            end
            2: begin
              inverse_range(s, 1, inverse_low, inverse_high);
              on[1] = 1;
              bound[1] = vtime_low_at(1, t.promo_low - 4) + tag_increment(t.held_len, inverse_low);
              high_all = '{0, 0};
            end
            default: begin
              on = '{1, 1};
              bound[0] = vtime_low_at(0, t.lost_since - 4) + 1;
              bound[1] = vtime_low_at(1, t.lost_since - 4) + 1;
              high_all = '{0, 0};
            end
          endcase
          for (int c = 0; c < 2; c++) begin
            if (on[c]) begin
              low[c] = low_on[c] ? smaller(low[c], bound[c]) : bound[c];
              low_on[c] = 1;
            end
          end
        end
      end
      for (int c = 0; c < 2; c++) set_live(v, c, low_on[c], low[c], high_all[c], high[c]);
    endfunction

    // checks one grant at the port and advances the mirror; returns an empty string when it is legal
    function string grant(int v, int bytes, longint cycle);
      vf_state s;
      key_track next[$];
      key_track merged[$];
      pick_t picks[$];
      string failure;
      longint pick;
      bit class_seen[2];
      bit class_unknown;
      bit bounded[2];
      longint tag_low[2];
      longint tag_high[2];
      bit known;
      bit inprof;
      longint made_by;
      grant_record_t record;
      int shard;

      s = vf[v];
      pick = cycle - GRANT_LATENCY;
      if (bytes < 1 || bytes > GRANT_MAX) return $sformatf("grant of %0d bytes to VF %0d", bytes, v);
      if (bytes > s.backlog())
        return $sformatf("VF %0d granted %0d bytes with a backlog of %0d (accepted %0d, granted %0d)", v, bytes, s.backlog(),
                         s.accepted, s.granted);

      failure = "";
      foreach (s.tracks[i]) expand(v, s.tracks[i], bytes, cycle, next, picks, failure);
      if (next.size() == 0) return failure;

      // what the pick was, over every account
      class_seen = '{0, 0};
      class_unknown = 0;
      bounded = '{1, 1};
      tag_low = '{64'sh3fffffffffffffff, 64'sh3fffffffffffffff};
      tag_high = '{-64'sh3fffffffffffffff, -64'sh3fffffffffffffff};
      made_by = -1;
      foreach (picks[i]) begin
        if (picks[i].made_by > made_by) made_by = picks[i].made_by;
        if (!picks[i].class_known) begin
          class_unknown = 1;
        end else begin
          class_seen[picks[i].inprof] = 1;
          if (!picks[i].tag_bounded) bounded[picks[i].inprof] = 0;
          tag_low[picks[i].inprof] = smaller(tag_low[picks[i].inprof], picks[i].tag_low);
          tag_high[picks[i].inprof] = larger(tag_high[picks[i].inprof], picks[i].tag_high);
        end
      end
      known = !class_unknown && (class_seen[0] != class_seen[1]);
      inprof = class_seen[1];

      // merge accounts of the same shape
      foreach (next[i]) begin
        bit found;
        found = 0;
        foreach (merged[j]) begin
          if (!found && merged[j].same_shape(next[i])) begin
            merged[j].widen(next[i]);
            found = 1;
          end
        end
        if (!found) merged.push_back(next[i]);
      end
      if (merged.size() > TRACKS_MAX) begin
        key_track lost;
        lost = merged[0].copy();
        lost.kind = 3;
        lost.lost_since = s.last_grant_cycle >= 0 ? s.last_grant_cycle - 30 : 0;
        foreach (merged[j]) begin
          lost.widen(merged[j]);
          if ((merged[j].kind == 1 || merged[j].kind == 2) && merged[j].held_made_by - 30 < lost.lost_since)
            lost.lost_since = merged[j].held_made_by - 30;
          if (merged[j].kind == 3 && merged[j].lost_since < lost.lost_since) lost.lost_since = merged[j].lost_since;
        end
        merged.delete();
        merged.push_back(lost);
      end

      s.tracks = merged;
      s.ever_keyed = 1;
      s.granted += bytes;
      s.generation++;
      if (s.backlog() == 0) count_backlogged(v % shards, -1, cycle);
      if (s.newcomer_entry >= 0 && newcomers[v % shards][s.newcomer_entry].first_grant < 0)
        newcomers[v % shards][s.newcomer_entry].first_grant = cycle;

      // live bounds, then the virtual time, then what the re-keys read from it
      settle_pending(pick);
      track_bounds(v, pick, 0);
      for (int c = 0; c < 2; c++) begin
        if (class_seen[c] || class_unknown)
          move_vtime(c, bounded[c] && !class_unknown, tag_low[c], tag_high[c], class_unknown || class_seen[1 - c], v, pick);
      end
      summarize_vtime();
      foreach (s.tracks[j]) begin
        if (s.tracks[j].kind == 0 && s.tracks[j].rekey_valid) begin
          for (int c = 0; c < 2; c++) begin
            s.tracks[j].rekey_low[c] = vtime_low[c];
            s.tracks[j].rekey_high[c] = vtime_high[c];
          end
        end
      end
      track_bounds(v, pick, 1);

      // every key of the class picked while this one was live lies within 2^14 of it, or some compare of two
      // live keys was wrong
      if (known && bounded[inprof]) begin
        for (int i = pick_log[inprof].size() - 1; i >= 0 && i >= pick_log[inprof].size() - 4096; i--) begin
          pick_record_t other;
          longint span;
          other = pick_log[inprof][i];
          if (other.cycle <= made_by + 2) break;
          span = larger(other.low - tag_high[inprof], tag_low[inprof] - other.high);
          if (span < 0) span = 0;
          if (span > span_max) span_max = span;
          if (span >= TAG_HALF && drift_error == "")
            drift_error = $sformatf("VF %0d (tag %0d of class %0d) picked at cycle %0d while the key of VF %0d, %0d apart, was live",
                                    other.vf, tag_wrap(other.low), inprof, other.cycle, v, span);
        end
        pick_log[inprof].push_back('{pick, v, tag_low[inprof], tag_high[inprof]});
      end

      // a key older than this one, in its heap past the bound, must have gone first
      record.vf = v;
      record.cycle = cycle;
      record.class_known = known;
      record.inprof = inprof;
      record.tag_bounded = known && bounded[inprof];
      record.tag_low = tag_low[inprof];
      record.tag_high = tag_high[inprof];
      record.tag_known = record.tag_bounded && record.tag_low == record.tag_high;
      record.tag = tag_wrap(record.tag_low);
      shard = v % shards;
      if (known && order_error == "") begin
        for (int i = grant_log[shard].size() - 1; i >= 0; i--) begin
          grant_record_t other;
          other = grant_log[shard][i];
          if (other.cycle <= made_by + order_slack) break;
          if (other.vf != v && other.class_known &&
              ((record.inprof && !other.inprof) ||
               (record.inprof == other.inprof && record.tag_bounded && other.tag_bounded && record.tag_high < other.tag_low) ||
               (ties_by_index && record.inprof == other.inprof && record.tag_known && other.tag_known &&
                record.tag_low == other.tag_low && v < other.vf))) begin
            order_error = $sformatf("VF %0d (%s tag %0d) granted at cycle %0d before VF %0d (%s tag %0d), keyed by cycle %0d",
                                    other.vf, class_name(other.inprof), other.tag, other.cycle,
                                    v, class_name(record.inprof), record.tag, made_by);
            break;
          end
        end
      end
      grant_log[shard].push_back(record);

      s.summarize();
      s.window_granted += bytes;
      if (s.window_granted > GRANTED_MAX) s.window_granted = GRANTED_MAX;
      s.grants++;
      s.last_grant_cycle = cycle;
      s.pending_since = s.backlog() > 0 ? cycle : -1;
      total_grants++;
      return "";
    endfunction

    // a register read of both virtual times, taken somewhere in [first, last]: each lies in the interval that the
    // picks and the floor allow, and not past the floor that the oldest live key of known tag sets
    function string vtime_read(int value, longint first, longint last);
      string message;
      message = "";
      for (int c = 0; c < 2; c++) begin
        int read;
        longint low;
        longint high;
        longint oldest;
        string name;
        name = "excess";
        if (c == 1) name = "in-profile";
        read = c == 1 ? value & 'h7FFF : (value >> 16) & 'h7FFF;
        low = vtime_low_at(c, first - 2);
        high = vtime_high_at(c, last + 2);
        if (high - low < TAG_MODULUS && tag_wrap(read - low) > high - low && message == "") begin
          message = $sformatf("%s virtual time %0d read in cycles %0d to %0d, the picks allow %0d to %0d",
                              name, read, first, last, tag_wrap(low), tag_wrap(high));
          if (live_high_count[c].first(oldest) && tag_wrap(read - bin_end(oldest)) >= 1 &&
              tag_wrap(read - bin_end(oldest)) < TAG_HALF && drift_error == "")
            drift_error = $sformatf("%s virtual time %0d read in cycles %0d to %0d lies past the floor %0d of a live key",
                                    name, read, first, last, tag_wrap(bin_end(oldest)));
        end
      end
      return message;
    endfunction

    // software writes the tokens of a VF that is not keyed; the meter's last time stays
    function void write_tokens(int v, int tokens);
      foreach (vf[v].tracks[i]) begin
        vf[v].tracks[i].token_low = tokens;
        vf[v].tracks[i].token_high = tokens;
      end
      vf[v].summarize();
    endfunction

    function bit last_class_inprof(int v);
      return vf[v].class_known && vf[v].key_inprof;
    endfunction
  endclass

endpackage
