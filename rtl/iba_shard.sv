module iba_shard
  import iba_pkg::*;
#(
  parameter int SHARDS = 4,
  // the shard index is part of the common interface and not used inside a shard
  /* verilator lint_off UNUSEDPARAM */
  parameter int SHARD_INDEX = 0,
  /* verilator lint_on UNUSEDPARAM */
  localparam int LOCAL_BITS = local_bits(SHARDS)
) (
  input  logic                  clk,
  input  logic                  rst,
  // raw port reset, read only by the assertions
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  input  logic                  db_valid,
  input  logic [LOCAL_BITS-1:0] db_vf,
  input  logic [19:0]           db_bytes,
  output logic                  db_ready,

  output logic                  head_valid,
  output logic                  head_inprof,
  output logic [14:0]           head_tag,
  output logic [LOCAL_BITS-1:0] head_vf,
  input  logic                  pick,

  output logic                  gnt_valid,
  output logic [LOCAL_BITS-1:0] gnt_vf,
  output logic [12:0]           gnt_bytes,

  input  logic [9:0]            meter_time,
  input  logic [14:0]           vtime_inprof,
  input  logic [14:0]           vtime_excess,
  output logic [BINS-1:0]       bins_inprof,
  output logic [BINS-1:0]       bins_excess,

  input  logic                  sw_req,
  input  logic                  sw_write,
  input  logic [1:0]            sw_mem,
  input  logic [LOCAL_BITS-1:0] sw_vf,
  input  logic [63:0]           sw_wdata,
  input  logic [3:0]            sw_wmask,
  output logic                  sw_ack,
  output logic [63:0]           sw_rdata,

  input  logic                  eng_gather_req,
  input  logic [LOCAL_BITS-1:0] eng_gather_vf,
  output logic                  eng_gather_ack,
  output logic [15:0]           eng_demand,
  output logic                  eng_keyed,

  input  logic                  eng_write_req,
  input  logic [LOCAL_BITS-1:0] eng_write_vf,
  input  logic [15:0]           eng_inverse,
  output logic                  eng_write_ack,

  output logic                  overflow_pulse,
  output logic [LOCAL_BITS-1:0] overflow_vf,
  output logic                  sweep_done
);

  localparam int WORDS = 2**LOCAL_BITS;
  localparam int ENTRY_BITS = 16 + LOCAL_BITS;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;
  // first keys enter the excess queue only below this count, which leaves room for the re-keys of the
  // grants in flight
  localparam int FIRST_KEY_LIMIT = 5;
  localparam int INPROF_DEPTH = 4;
  localparam int INPROF_COUNT_BITS = $clog2(INPROF_DEPTH) + 1;
  // in-profile first keys and promotions enter that queue only below these counts, which leave room for the
  // re-keys of the grants in flight, and for promotions beside first keys
  localparam int FIRST_INPROF_LIMIT = 2;
  localparam int PROMOTE_LIMIT = 3;
  localparam logic [1:0] SIFT = 2'd1;
  localparam logic [1:0] HOLE = 2'd2;

  if (SHARDS != 4 && SHARDS != 8) begin : g_shards_check
    $error("SHARDS must be 4 or 8");
  end

  // reset sweep over every word
  logic [LOCAL_BITS-1:0] sweep_address;
  logic                  sweep_active;

  // the macro write ports take the sweep from its own flop, never from the reset itself; the sweep writes
  // zeros to word 0 while the reset lasts, which the sweep then repeats
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
      sweep_active <= 1'b1;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == LOCAL_BITS'(WORDS - 1)) begin
        sweep_done <= 1'b1;
        sweep_active <= 1'b0;
      end
    end
  end

  // slots granted this cycle
  logic take_scrub;
  logic take_engine;
  logic take_software;
  logic take_doorbell;

  // doorbells
  logic                  doorbell_accept;
  logic                  doorbell_pending;
  logic [LOCAL_BITS-1:0] doorbell_vf;
  logic [19:0]           doorbell_bytes;
  logic [1:0]            doorbell_count;

  assign doorbell_accept = db_valid & db_ready;

  iba_doorbell_queue #(.LOCAL_BITS(LOCAL_BITS)) u_doorbells (
    .clk        (clk),
    .rst        (rst),
    .port_rst_n (port_rst_n),
    .push       (doorbell_accept),
    .push_vf    (db_vf),
    .push_bytes (db_bytes),
    .pop        (take_doorbell),
    .head_valid (doorbell_pending),
    .head_vf    (doorbell_vf),
    .head_bytes (doorbell_bytes),
    .count      (doorbell_count)
  );

  // heap, in-profile queue and excess queue
  logic                         heap_start;
  logic                         heap_remove;
  logic [1:0]                   heap_mode;
  logic                         root_valid;
  logic [ENTRY_BITS-1:0]        root;
  logic [ENTRY_BITS-1:0]        root_next;
  logic                         root_valid_next;
  logic [1:0]                   top_valid;
  logic [LOCAL_BITS-1:0]        top_left_vf;
  logic [LOCAL_BITS-1:0]        top_right_vf;
  logic                         heap_full;
  logic                         insert_go;
  logic                         swap_go;
  logic                         swap;
  logic                         queue_nonempty;
  logic [ENTRY_BITS-1:0]        queue_head;
  logic [QUEUE_COUNT_BITS-1:0]  queue_count;
  logic                         queue_push;
  logic                         queue_pop;
  logic                         inprof_nonempty;
  logic [ENTRY_BITS-1:0]        inprof_head;
  logic [INPROF_COUNT_BITS-1:0] inprof_count;
  logic                         inprof_push;
  logic                         inprof_pop;
  logic                         carried_valid;
  logic [ENTRY_BITS-1:0]        carried;
  logic                         key_valid;
  logic [ENTRY_BITS-1:0]        key;
  logic                         key_inprof_queue;
  logic                         key_promotion;

  // a step takes an in-profile key before an excess one
  assign carried_valid = inprof_nonempty | queue_nonempty;
  assign carried = inprof_nonempty ? inprof_head : queue_head;

  // a pick starts a step; a waiting key rides on it, else it starts its own step. A swap removes the root of
  // a full heap without a grant and puts it back at the front of the excess queue, so that a waiting
  // in-profile key enters in its place; a pick in the same cycle takes the root and the swap is dropped.
  assign swap = swap_go & ~pick;
  assign heap_remove = pick | swap;
  assign heap_start = heap_remove | insert_go;
  assign heap_mode = carried_valid ? SIFT : HOLE;

  iba_heap #(.LOCAL_BITS(LOCAL_BITS)) u_heap (
    .clk             (clk),
    .rst             (rst),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .insert          (insert_go),
    .remove          (heap_remove),
    .remove_mode     (heap_mode),
    .carried         (carried),
    .root_valid      (root_valid),
    .root            (root),
    .root_next       (root_next),
    .root_valid_next (root_valid_next),
    .top_valid       (top_valid),
    .top_left_vf     (top_left_vf),
    .top_right_vf    (top_right_vf),
    .full            (heap_full)
  );

  assign inprof_push = key_valid & key_inprof_queue;
  assign inprof_pop = heap_start & inprof_nonempty;
  assign queue_push = key_valid & ~key_inprof_queue;
  assign queue_pop = heap_start & ~inprof_nonempty & queue_nonempty;

  // in-profile queue; nothing is put back into it
  iba_key_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (INPROF_DEPTH)
  ) u_inprof_keys (
    .clk         (clk),
    .rst         (rst),
    .port_rst_n  (port_rst_n),
    .push        (inprof_push),
    .push_entry  (key),
    .push_front  (1'b0),
    .front_entry ('0),
    .pop         (inprof_pop),
    .nonempty    (inprof_nonempty),
    .head        (inprof_head),
    .count       (inprof_count)
  );

  iba_key_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_keys (
    .clk         (clk),
    .rst         (rst),
    .port_rst_n  (port_rst_n),
    .push        (queue_push),
    .push_entry  (key),
    .push_front  (swap),
    .front_entry (root),
    .pop         (queue_pop),
    .nonempty    (queue_nonempty),
    .head        (queue_head),
    .count       (queue_count)
  );

  // room, from registers only; a key that finds none is owed to a later scrub of its VF
  logic inprof_room;
  logic first_inprof_room;
  logic promote_room;
  logic queue_room;
  logic first_key_room;

  assign inprof_room = inprof_count != INPROF_COUNT_BITS'(INPROF_DEPTH);
  assign first_inprof_room = inprof_count < INPROF_COUNT_BITS'(FIRST_INPROF_LIMIT);
  assign promote_room = inprof_count < INPROF_COUNT_BITS'(PROMOTE_LIMIT);
  // a swap puts the root back in the cycle after it is decided, beside a key written in that cycle
  assign queue_room = (queue_count + QUEUE_COUNT_BITS'(swap_go)) < QUEUE_COUNT_BITS'(QUEUE_DEPTH);
  // a first key may take the entry that a step frees in the same cycle; without it, keys written in the
  // cycles between two picks would always find the count one higher
  assign first_key_room = (queue_count < QUEUE_COUNT_BITS'(FIRST_KEY_LIMIT)) |
                          ((queue_count == QUEUE_COUNT_BITS'(FIRST_KEY_LIMIT)) & queue_pop);

  // an insertion or a swap starts two cycles after the last step at the earliest, and the head is invalid
  // while it runs. A swap needs the waiting in-profile key to go before the root, and room for the root.
  logic                  insert_go_next;
  logic                  swap_go_next;
  logic                  step_free;
  logic                  inprof_before_root;
  logic                  hold_head;
  logic                  pair_hold;
  logic                  head_next;
  logic                  head_live;
  logic [ENTRY_BITS-1:0] head_entry;

  assign step_free = sweep_done & ~pick & ~insert_go & ~swap_go;
  assign inprof_before_root = key_index_before(1'b1, inprof_head[ENTRY_BITS-2:LOCAL_BITS], VF_BITS'(inprof_head[LOCAL_BITS-1:0]),
                                               root[ENTRY_BITS-1], root[ENTRY_BITS-2:LOCAL_BITS], VF_BITS'(root[LOCAL_BITS-1:0]));
  assign insert_go_next = step_free & (carried_valid | key_valid) & ~heap_full;
  assign swap_go_next = step_free & heap_full & inprof_nonempty & inprof_before_root &
                        (queue_count < QUEUE_COUNT_BITS'(QUEUE_DEPTH - 1));
  assign head_next = sweep_done & root_valid_next & ~insert_go_next & ~swap_go_next & ~hold_head & ~pair_hold;

  // the other key of a paired VF can be the next root: the head then waits a cycle, so that the VF's second
  // grant starts three cycles after its first at the earliest, where it takes the first one's words by
  // forwarding
  logic [LOCAL_BITS-1:0] picked_vf;

  assign picked_vf = root[LOCAL_BITS-1:0];
  assign pair_hold = pick & ((top_valid[0] && top_left_vf == picked_vf) || (top_valid[1] && top_right_vf == picked_vf) ||
                             (carried_valid && carried[LOCAL_BITS-1:0] == picked_vf));

  // the head leaves from registers of its own, because the selector compares it far away in the same cycle;
  // head_live is the copy for the shard's own logic
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_go <= 1'b0;
      swap_go <= 1'b0;
      head_valid <= 1'b0;
      head_live <= 1'b0;
      head_entry <= '0;
    end else begin
      insert_go <= insert_go_next;
      swap_go <= swap_go_next;
      head_valid <= head_next;
      head_live <= head_next;
      head_entry <= root_next;
    end
  end

  assign head_inprof = head_entry[ENTRY_BITS-1];
  assign head_tag = head_entry[ENTRY_BITS-2:LOCAL_BITS];
  assign head_vf = head_entry[LOCAL_BITS-1:0];

  // slot arbiter
  logic                  scrub_owed;
  logic [LOCAL_BITS-1:0] scrub_vf;
  logic [LOCAL_BITS-1:0] walk_vf;
  logic                  retry_mark;
  logic                  retry_inprof;
  logic                  promote_retry;
  logic [14:0]           retry_increment;
  logic [LOCAL_BITS-1:0] retry_vf;

  // a refused promotion, or a scrub's in-profile key refused, is kept in a register and tried again by a scrub
  // as soon as the in-profile queue has room for it, ahead of doorbells; a VF at or near the head is not
  // skipped but withdraws the head, as a doorbell does. The register keeps the VF whose key has the smaller
  // tag increment, and the other goes to the scan below.
  logic                  promote_waiting;
  logic [LOCAL_BITS-1:0] promote_vf;
  logic [14:0]           promote_increment;
  logic                  promote_request;
  logic                  promote_select;
  logic                  promote_taken;
  logic                  promote_kept;
  logic                  promote_displaced;
  logic                  group_mark;

  assign promote_request = promote_waiting & promote_room;
  assign promote_select = promote_request & ~scrub_owed;
  assign promote_taken = take_scrub & promote_select;
  assign promote_kept = promote_retry & (~promote_waiting | promote_taken | (retry_increment < promote_increment));
  assign promote_displaced = promote_kept & promote_waiting & ~promote_taken;
  assign group_mark = retry_mark | (promote_retry & ~promote_kept);

  always_ff @(posedge clk) begin
    if (rst) begin
      promote_waiting <= 1'b0;
      promote_vf <= '0;
      promote_increment <= '0;
    end else if (promote_kept) begin
      promote_waiting <= 1'b1;
      promote_vf <= retry_vf;
      promote_increment <= retry_increment;
    end else if (promote_taken) begin
      promote_waiting <= 1'b0;
    end
  end

  // owed keys and the refused promotions that the register could not keep are tried again by scrubs in spare
  // slots while the excess queue has room for a first key or the in-profile queue for a promotion. A bit per
  // group of four VFs marks a group that may hold one, and the scan steps through such a group member by
  // member, skipping a VF at the head, which holds a key. A refusal in the group during its pass keeps the
  // mark for another pass. The scrubber's walk makes owed keys too.
  localparam int MEMBER_BITS = 2;
  localparam int GROUPS = 2**GROUP_BITS;
  localparam int GROUP_BITS = LOCAL_BITS - MEMBER_BITS;

  logic [GROUPS-1:0]      owed_groups;
  logic [GROUP_BITS-1:0]  scan_group;
  logic [MEMBER_BITS-1:0] scan_member;
  logic                   retry_request;
  logic                   retry_select;
  logic                   retry_skip;
  logic                   retry_taken;
  logic                   retry_step;
  logic                   pass_end;
  // a VF of the scanned group was refused during the pass, perhaps behind the scan
  logic                   rescan;

  // the next marked group after the scanned one, in turn; the search is registered, and a group that it
  // names after its mark cleared is left again in the next cycle
  logic [GROUP_BITS-1:0] next_group;
  logic [GROUP_BITS-1:0] found_group;

  always_comb begin
    found_group = scan_group;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (owed_groups[g]) begin
        found_group = GROUP_BITS'(g);
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (owed_groups[g] && GROUP_BITS'(g) > scan_group) begin
        found_group = GROUP_BITS'(g);
      end
    end
  end

  // the request comes from registers: the mark of the scanned group a cycle old, and the count alone. A
  // stale mark costs at most one scrub of a VF that owes nothing.
  logic scan_marked;

  // after a mark for an in-profile key or promotion, the scan goes ahead of doorbells until it has ended two
  // passes that wrap round the marked groups, or no group is marked. The first wrap can come before the
  // marked group's pass, the second comes after it, and marks for excess keys alone do not restart the count.
  logic scan_urgent;
  logic inprof_group_mark;
  logic any_owed;
  logic scan_wrap;
  logic urgent_wrapped;

  assign inprof_group_mark = (retry_mark & retry_inprof) | (promote_retry & ~promote_kept) | promote_displaced;
  assign scan_wrap = pass_end & (next_group <= scan_group);

  always_ff @(posedge clk) begin
    if (rst) begin
      any_owed <= 1'b0;
      scan_urgent <= 1'b0;
      urgent_wrapped <= 1'b0;
    end else begin
      any_owed <= |owed_groups;
      if (inprof_group_mark) begin
        scan_urgent <= 1'b1;
        urgent_wrapped <= 1'b0;
      end else if (!any_owed || (scan_wrap && urgent_wrapped)) begin
        scan_urgent <= 1'b0;
        urgent_wrapped <= 1'b0;
      end else if (scan_wrap && scan_urgent) begin
        urgent_wrapped <= 1'b1;
      end
    end
  end

  assign retry_request = scan_marked & ((queue_count < QUEUE_COUNT_BITS'(FIRST_KEY_LIMIT)) | promote_room) & ~promote_select;
  assign retry_select = retry_request & ~scrub_owed;
  assign scrub_vf = promote_select ? promote_vf : retry_select ? {scan_group, scan_member} : walk_vf;
  assign retry_taken = take_scrub & retry_select;
  assign retry_step = retry_taken | (retry_select & retry_skip);
  assign pass_end = retry_step & (scan_member == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_groups <= '0;
      next_group <= '0;
      scan_marked <= 1'b0;
      rescan <= 1'b0;
      scan_group <= '0;
      scan_member <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if ((group_mark && retry_vf[LOCAL_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g)) ||
            (promote_displaced && promote_vf[LOCAL_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g))) begin
          owed_groups[g] <= 1'b1;
        end else if (pass_end && scan_group == GROUP_BITS'(g) && !rescan) begin
          owed_groups[g] <= 1'b0;
        end
      end
      if (pass_end || !owed_groups[scan_group]) begin
        rescan <= 1'b0;
      end else if ((group_mark && retry_vf[LOCAL_BITS-1 -: GROUP_BITS] == scan_group) ||
                   (promote_displaced && promote_vf[LOCAL_BITS-1 -: GROUP_BITS] == scan_group)) begin
        rescan <= 1'b1;
      end
      next_group <= found_group;
      scan_marked <= owed_groups[scan_group];
      if (retry_step) begin
        scan_member <= scan_member + 1'b1;
      end
      if (pass_end || !owed_groups[scan_group]) begin
        scan_group <= next_group;
      end
    end
  end

  logic                  engine_request;
  logic [LOCAL_BITS-1:0] engine_vf;
  logic                  read_valid;
  logic [LOCAL_BITS-1:0] read_vf;
  logic                  operand_valid;
  logic [LOCAL_BITS-1:0] operand_vf;
  logic                  config_write_valid;
  logic [LOCAL_BITS-1:0] config_write_vf;

  assign engine_request = eng_gather_req | eng_write_req;
  assign engine_vf = eng_gather_req ? eng_gather_vf : eng_write_vf;

  iba_slot_arbiter #(.LOCAL_BITS(LOCAL_BITS)) u_arbiter (
    .clk              (clk),
    .rst              (rst),
    .enable           (sweep_done),
    .pick             (pick),
    .scrub_owed       (scrub_owed),
    .scrub_vf         (scrub_vf),
    .promote_request  (promote_select),
    .retry_request    (retry_request),
    .retry_urgent     (scan_urgent),
    .retry_skip       (retry_skip),
    .engine_request   (engine_request),
    .engine_vf        (engine_vf),
    .engine_done      (eng_gather_ack | eng_write_ack),
    .software_request (sw_req),
    .software_vf      (sw_vf),
    .software_done    (sw_ack),
    .doorbell_request (doorbell_pending),
    .doorbell_vf      (doorbell_vf),
    .read_valid       (read_valid),
    .read_vf          (read_vf),
    .operand_valid    (operand_valid),
    .operand_vf       (operand_vf),
    .config_write_valid (config_write_valid),
    .config_write_vf  (config_write_vf),
    .head_valid       (head_live),
    .head_vf          (head_entry[LOCAL_BITS-1:0]),
    .root_valid       (root_valid),
    .root_vf          (root[LOCAL_BITS-1:0]),
    .top_valid        (top_valid),
    .top_left_vf      (top_left_vf),
    .top_right_vf     (top_right_vf),
    .queue_valid      (carried_valid),
    .queue_vf         (carried[LOCAL_BITS-1:0]),
    .take_scrub       (take_scrub),
    .take_engine      (take_engine),
    .take_software    (take_software),
    .take_doorbell    (take_doorbell),
    .hold_head        (hold_head)
  );

  iba_scrub #(.LOCAL_BITS(LOCAL_BITS)) u_scrub (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .taken   (take_scrub & ~retry_select & ~promote_select),
    .vf      (walk_vf),
    .owed    (scrub_owed)
  );

  // doorbell admission: room in the doorbell register alone, since a first key that finds no room is owed
  logic [1:0] doorbell_count_next;

  assign doorbell_count_next = doorbell_count + 2'(doorbell_accept) - 2'(take_doorbell);

  always_ff @(posedge clk) begin
    if (rst) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= sweep_done & (doorbell_count_next <= 2'd1);
    end
  end

  // time bases cross the die, so they are registered first; the meter time is then one tick late at worst,
  // and a virtual time one cycle old only moves forward, so a start tag taken from it is never stale
  logic [9:0]  meter_time_q;
  logic [14:0] vtime_inprof_q;
  logic [14:0] vtime_excess_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      meter_time_q <= '0;
      vtime_inprof_q <= '0;
      vtime_excess_q <= '0;
    end else begin
      meter_time_q <= meter_time;
      vtime_inprof_q <= vtime_inprof;
      vtime_excess_q <= vtime_excess;
    end
  end

  // read-modify-write pipeline
  iba_rmw #(.LOCAL_BITS(LOCAL_BITS)) u_rmw (
    .clk            (clk),
    .rst            (rst),
    .port_rst_n     (port_rst_n),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .issue_grant    (pick),
    .issue_doorbell (take_doorbell),
    .issue_scrub    (take_scrub),
    .issue_software (take_software),
    .issue_gather   (take_engine & eng_gather_req),
    .issue_write    (take_engine & ~eng_gather_req),
    .issue_scan     (retry_select),
    .issue_inprof   (pick & root[ENTRY_BITS-1]),
    .grant_vf       (picked_vf),
    .scrub_vf       (scrub_vf),
    .engine_vf      (engine_vf),
    .software_vf    (sw_vf),
    .doorbell_vf    (doorbell_vf),
    .issue_bytes    (doorbell_bytes),
    .meter_time     (meter_time_q),
    .vtime_inprof   (vtime_inprof_q),
    .vtime_excess   (vtime_excess_q),
    .sw_write       (sw_write),
    .sw_mem         (sw_mem),
    .sw_wdata       (sw_wdata),
    .sw_wmask       (sw_wmask),
    .eng_inverse    (eng_inverse),
    .inprof_room    (inprof_room),
    .first_inprof_room (first_inprof_room),
    .promote_room   (promote_room),
    .queue_room     (queue_room),
    .first_key_room (first_key_room),
    .read_valid     (read_valid),
    .read_vf        (read_vf),
    .operand_valid  (operand_valid),
    .operand_vf     (operand_vf),
    .config_write_valid (config_write_valid),
    .config_write_vf (config_write_vf),
    .key_valid      (key_valid),
    .key            (key),
    .key_inprof_queue (key_inprof_queue),
    .key_promotion  (key_promotion),
    .retry_mark     (retry_mark),
    .retry_inprof   (retry_inprof),
    .promote_retry (promote_retry),
    .retry_increment (retry_increment),
    .retry_vf       (retry_vf),
    .gnt_valid      (gnt_valid),
    .gnt_vf         (gnt_vf),
    .gnt_bytes      (gnt_bytes),
    .sw_ack         (sw_ack),
    .sw_rdata       (sw_rdata),
    .eng_gather_ack (eng_gather_ack),
    .eng_demand     (eng_demand),
    .eng_keyed      (eng_keyed),
    .eng_write_ack  (eng_write_ack),
    .overflow_pulse (overflow_pulse),
    .overflow_vf    (overflow_vf)
  );

  // live keys by tag bin
  iba_tag_bins u_bins (
    .clk             (clk),
    .rst             (rst),
    .port_rst_n      (port_rst_n),
    .key_valid       (key_valid),
    .key_inprof      (key[ENTRY_BITS-1]),
    .key_bin         (key[ENTRY_BITS-2 -: BIN_BITS]),
    .pick            (pick),
    .pick_inprof     (root[ENTRY_BITS-1]),
    .pick_bin        (root[ENTRY_BITS-2 -: BIN_BITS]),
    .occupied_inprof (bins_inprof),
    .occupied_excess (bins_excess)
  );

  // head register
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) head_valid |-> head_entry == root && root_valid);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) head_live == head_valid);

  // selector contract
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) pick |-> $past(head_valid));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) pick |-> !$past(pick));

  // queues: every in-profile key in its own queue, a re-key never short of room there, and a swap only on a
  // full heap
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) inprof_push |-> key[ENTRY_BITS-1]);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) queue_push |-> !key[ENTRY_BITS-1]);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) key_promotion |-> inprof_push);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) promote_retry |-> !first_inprof_room);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) swap |-> heap_full && inprof_nonempty);

endmodule
