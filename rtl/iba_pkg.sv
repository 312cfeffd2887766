package iba_pkg;

  // the word layout is listed whole, so a few fields and limits have no reader in the RTL
  /* verilator lint_off UNUSEDPARAM */

  // sizes
  localparam int VFS = 1024;
  localparam int VF_BITS = 10;
  localparam int TAG_BITS = 15;
  localparam int METER_BITS = 10;
  localparam int BYTES_BITS = 20;
  localparam int GRANT_BYTES_BITS = 13;
  localparam int WORD_BITS = 64;
  localparam int GRANT_LATENCY = 3;

  function automatic int vfs_per_shard(input int shards);
    return VFS / shards;
  endfunction

  function automatic int local_bits(input int shards);
    return $clog2(VFS / shards);
  endfunction

  // software memory select
  localparam logic [1:0] MEM_CONFIG = 2'd0;
  localparam logic [1:0] MEM_STATE = 2'd1;
  localparam logic [1:0] MEM_USAGE = 2'd2;

  // configuration word, one 16-bit field per write-mask bit
  localparam int CONFIG_INVERSE_LSB = 0;
  localparam int CONFIG_RATE_LSB = 16;
  localparam int CONFIG_BURST_LSB = 32;
  localparam int CONFIG_EXCESS_LSB = 48;
  localparam int CONFIG_FIELD_BITS = 16;
  localparam int CONFIG_EXCESS_FIELD = 3;

  // state word
  localparam int STATE_BACKLOG_LSB = 0;
  localparam int STATE_BACKLOG_BITS = 23;
  localparam int STATE_TOKENS_LSB = 23;
  localparam int STATE_TOKENS_BITS = 16;
  localparam int STATE_FINISH_LSB = 39;
  localparam int STATE_FINISH_BITS = 15;
  localparam int STATE_LAST_LSB = 54;
  localparam int STATE_LAST_BITS = 10;

  // usage word
  localparam int USAGE_GRANTED_LSB = 0;
  localparam int USAGE_GRANTED_BITS = 24;
  localparam int USAGE_DEMAND_LSB = 24;
  localparam int USAGE_DEMAND_BITS = 16;
  localparam int USAGE_NEXT_LEN_LSB = 40;
  localparam int USAGE_NEXT_LEN_BITS = 13;
  localparam int USAGE_CLASS_BIT = 53;
  localparam int USAGE_KEYED_BIT = 54;
  localparam int USAGE_PAIRED_BIT = 55;
  localparam int USAGE_OWED_BIT = 56;
  localparam int USAGE_REFUSED_BIT = 57;
  localparam int USAGE_SOFTWARE_BITS = 40;

  // inverse limits
  localparam int INVERSE_MIN = 256;
  localparam int INVERSE_MAX = 65535;
  localparam int INCREMENT_MAX = 8192;

  // live keys counted by tag bin, tag[14:12]
  localparam int BINS = 8;
  localparam int BIN_BITS = 3;
  localparam int BIN_COUNT_BITS = 9;

  // heap entry {inprof, tag, vf}, vf width from the shard count
  function automatic int entry_bits(input int shards);
    return 1 + TAG_BITS + local_bits(shards);
  endfunction

  // tag a is older than tag b across the 15-bit wrap
  function automatic logic tag_older(input logic [TAG_BITS-1:0] a, input logic [TAG_BITS-1:0] b);
    logic [TAG_BITS-1:0] difference;
    difference = a - b;
    return difference[TAG_BITS-1];
  endfunction

  // a is served before b; equal keys give 0, so the caller decides ties
  function automatic logic key_before(input logic a_inprof, input logic [TAG_BITS-1:0] a_tag,
                                      input logic b_inprof, input logic [TAG_BITS-1:0] b_tag);
    return (a_inprof & ~b_inprof) | ((a_inprof == b_inprof) & tag_older(a_tag, b_tag));
  endfunction

  // the same order with equal keys going to the lower index
  function automatic logic key_index_before(input logic a_inprof, input logic [TAG_BITS-1:0] a_tag,
                                            input logic [VF_BITS-1:0] a_index,
                                            input logic b_inprof, input logic [TAG_BITS-1:0] b_tag,
                                            input logic [VF_BITS-1:0] b_index);
    return key_before(a_inprof, a_tag, b_inprof, b_tag) |
           ((a_inprof == b_inprof) & (a_tag == b_tag) & (a_index < b_index));
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
