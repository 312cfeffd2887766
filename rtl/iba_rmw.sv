module iba_rmw
  import iba_pkg::*;
#(
  parameter int LOCAL_BITS = 7,
  localparam int ENTRY_BITS = 16 + LOCAL_BITS,
  localparam int WORDS = 2**LOCAL_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  // raw port reset, read only by the assertions
  input  logic                  port_rst_n,

  // reset sweep
  input  logic                  sweep_active,
  input  logic [LOCAL_BITS-1:0] sweep_address,

  // operation issued this cycle
  input  logic                  issue_grant,
  input  logic                  issue_doorbell,
  input  logic                  issue_scrub,
  input  logic                  issue_software,
  input  logic                  issue_gather,
  input  logic                  issue_write,
  // the scrub serves the scan of owed keys and refused promotions
  input  logic                  issue_scan,
  // class of the picked key, with the grant
  input  logic                  issue_inprof,
  input  logic [LOCAL_BITS-1:0] grant_vf,
  input  logic [LOCAL_BITS-1:0] scrub_vf,
  input  logic [LOCAL_BITS-1:0] engine_vf,
  input  logic [LOCAL_BITS-1:0] software_vf,
  input  logic [LOCAL_BITS-1:0] doorbell_vf,
  input  logic [19:0]           issue_bytes,

  // time bases
  input  logic [9:0]            meter_time,
  input  logic [14:0]           vtime_inprof,
  input  logic [14:0]           vtime_excess,

  // request data, held until the acknowledge
  input  logic                  sw_write,
  input  logic [1:0]            sw_mem,
  input  logic [63:0]           sw_wdata,
  input  logic [3:0]            sw_wmask,
  input  logic [15:0]           eng_inverse,

  // room in the in-profile queue for a re-key, a doorbell's first key and a promotion, in the excess queue,
  // and in the excess queue for a first key
  input  logic                  inprof_room,
  input  logic                  first_inprof_room,
  input  logic                  promote_room,
  input  logic                  queue_room,
  input  logic                  first_key_room,

  // operations in flight, for the interlock
  output logic                  read_valid,
  output logic [LOCAL_BITS-1:0] read_vf,
  output logic                  operand_valid,
  output logic [LOCAL_BITS-1:0] operand_vf,
  output logic                  config_write_valid,
  output logic [LOCAL_BITS-1:0] config_write_vf,

  // new key, written into one of the queues at the next edge
  output logic                  key_valid,
  output logic [ENTRY_BITS-1:0] key,
  output logic                  key_inprof_queue,
  output logic                  key_promotion,
  // an owed key, which the shard's scan tries again, and a refused promotion or scrub's in-profile key, which
  // the shard may keep, with the tag increment that its key would have had
  output logic                  retry_mark,
  output logic                  retry_inprof,
  output logic                  promote_retry,
  output logic [14:0]           retry_increment,
  output logic [LOCAL_BITS-1:0] retry_vf,

  output logic                  gnt_valid,
  output logic [LOCAL_BITS-1:0] gnt_vf,
  output logic [12:0]           gnt_bytes,
  output logic                  sw_ack,
  output logic [63:0]           sw_rdata,
  output logic                  eng_gather_ack,
  output logic [15:0]           eng_demand,
  output logic                  eng_keyed,
  output logic                  eng_write_ack,
  output logic                  overflow_pulse,
  output logic [LOCAL_BITS-1:0] overflow_vf
);

  typedef struct packed {
    logic grant;
    logic doorbell;
    logic scrub;
    logic software;
    logic gather;
    logic engine;
  } kind_t;

  localparam logic [12:0] MAX_LENGTH = 13'd4096;
  localparam logic [15:0] MIN_INVERSE = 16'd256;

  kind_t                 issue_kind;
  logic                  issue_valid;
  logic [LOCAL_BITS-1:0] issue_vf;

  assign issue_kind = '{issue_grant, issue_doorbell, issue_scrub, issue_software, issue_gather, issue_write};
  assign issue_valid = |issue_kind;

  // the kinds are one-hot, so the address is an and-or of the sources
  assign issue_vf = ({LOCAL_BITS{issue_grant}} & grant_vf) | ({LOCAL_BITS{issue_scrub}} & scrub_vf) |
                    ({LOCAL_BITS{issue_gather | issue_write}} & engine_vf) |
                    ({LOCAL_BITS{issue_software}} & software_vf) | ({LOCAL_BITS{issue_doorbell}} & doorbell_vf);

  // stage registers
  logic                  math_valid;
  // software and engine writes finish in the first arithmetic stage
  /* verilator lint_off UNUSEDSIGNAL */
  kind_t                 math_kind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LOCAL_BITS-1:0] math_vf;
  logic                  write_valid;
  logic [LOCAL_BITS-1:0] write_vf;
  logic [63:0]           write_state;
  logic [63:0]           write_usage;
  logic [63:0]           old_state;
  logic [63:0]           old_usage;

  // memories
  logic [63:0] state_read;
  logic [63:0] usage_read;
  logic [63:0] config_read;
  logic        state_write_enable;
  logic        usage_write_enable;
  logic        config_write_enable;
  logic [3:0]  state_fields;
  logic [3:0]  usage_fields;
  logic [3:0]  config_fields;
  logic [3:0]  write_state_fields;
  logic [3:0]  write_usage_fields;
  logic [LOCAL_BITS-1:0] memory_write_address;
  logic [63:0] state_write_data;
  logic [63:0] usage_write_data;
  logic [63:0] config_write_data;

  logic [63:0] merged_config;
  logic [3:0]  config_write_fields;

  // the reset sweep clears every word through the write ports
  assign memory_write_address = sweep_active ? sweep_address : write_vf;
  assign state_write_enable = sweep_active | (write_valid & (|write_state_fields));
  assign usage_write_enable = sweep_active | (write_valid & (|write_usage_fields));
  assign state_fields = sweep_active ? 4'hf : write_state_fields;
  assign usage_fields = sweep_active ? 4'hf : write_usage_fields;
  assign state_write_data = sweep_active ? 64'd0 : write_state;
  assign usage_write_data = sweep_active ? 64'd0 : write_usage;

  // configuration writes leave the operand stage through a register, so the software and engine operands end
  // at a flop and not at the macro pins. the interlock keeps every other access of the VF out of the read and
  // operand stages and out of this register, so the configuration needs no forwarding.
  logic [LOCAL_BITS-1:0] config_write_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_write_enable <= 1'b0;
      config_write_valid <= 1'b0;
      config_write_vf <= '0;
      config_write_address <= '0;
      config_write_data <= '0;
      config_fields <= '0;
    end else begin
      config_write_enable <= sweep_active | (operand_valid & (|config_write_fields));
      config_write_valid <= ~sweep_active & operand_valid & (|config_write_fields);
      config_write_vf <= operand_vf;
      config_write_address <= sweep_active ? sweep_address : operand_vf;
      config_write_data <= sweep_active ? 64'd0 : merged_config;
      config_fields <= sweep_active ? 4'hf : config_write_fields;
    end
  end

  iba_vf_ram #(.WORDS(WORDS)) u_config (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (issue_valid),
    .read_address  (issue_vf),
    .read_data     (config_read),
    .write_enable  (config_write_enable),
    .write_address (config_write_address),
    .write_data    (config_write_data),
    .write_fields  (config_fields)
  );

  iba_vf_ram #(.WORDS(WORDS)) u_state (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (issue_valid),
    .read_address  (issue_vf),
    .read_data     (state_read),
    .write_enable  (state_write_enable),
    .write_address (memory_write_address),
    .write_data    (state_write_data),
    .write_fields  (state_fields)
  );

  iba_vf_ram #(.WORDS(WORDS)) u_usage (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (issue_valid),
    .read_address  (issue_vf),
    .read_data     (usage_read),
    .write_enable  (usage_write_enable),
    .write_address (memory_write_address),
    .write_data    (usage_write_data),
    .write_fields  (usage_fields)
  );

  // read stage
  kind_t       read_kind;
  logic [19:0] read_bytes;
  logic        read_inprof;
  logic        read_scan;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_kind <= '0;
      read_scan <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_kind <= issue_kind;
      read_scan <= issue_scrub & issue_scan;
    end
  end

  // qualified by read_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      read_vf <= '0;
      read_bytes <= '0;
      read_inprof <= 1'b0;
    end else begin
      read_vf <= issue_vf;
      read_bytes <= issue_bytes;
      read_inprof <= issue_inprof;
    end
  end

  // forwarding selects: the operation now in the math stage writes at the next edge, the one in the write
  // stage at this edge; every source is compared from registers and the issue kind only picks the result
  logic [4:0] source_in_math;
  logic [4:0] source_in_write;
  logic [4:0] source_taken;
  logic       from_write_next;
  logic       from_old_next;
  logic       state_from_write;
  logic       state_from_old;
  logic       usage_from_write;
  logic       usage_from_old;

  assign source_in_math = {math_valid && math_vf == grant_vf, math_valid && math_vf == scrub_vf,
                           math_valid && math_vf == engine_vf, math_valid && math_vf == software_vf,
                           math_valid && math_vf == doorbell_vf};
  assign source_in_write = {write_valid && write_vf == grant_vf, write_valid && write_vf == scrub_vf,
                            write_valid && write_vf == engine_vf, write_valid && write_vf == software_vf,
                            write_valid && write_vf == doorbell_vf};
  assign source_taken = {issue_grant, issue_scrub, issue_gather | issue_write, issue_software, issue_doorbell};
  assign from_write_next = |(source_taken & source_in_math);
  assign from_old_next = |(source_taken & source_in_write);

  // one copy of each select for the state word and one for the usage word; they load in every cycle,
  // because the forwarded words count only under read_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      state_from_write <= 1'b0;
      state_from_old <= 1'b0;
      usage_from_write <= 1'b0;
      usage_from_old <= 1'b0;
    end else begin
      state_from_write <= from_write_next;
      state_from_old <= from_old_next;
      usage_from_write <= from_write_next;
      usage_from_old <= from_old_next;
    end
  end

  // forwarding
  logic [63:0] state_now;
  logic [63:0] usage_now;
  logic [63:0] config_now;

  always_comb begin
    if (state_from_write) begin
      state_now = write_state;
    end else if (state_from_old) begin
      state_now = old_state;
    end else begin
      state_now = state_read;
    end
    if (usage_from_write) begin
      usage_now = write_usage;
    end else if (usage_from_old) begin
      usage_now = old_usage;
    end else begin
      usage_now = usage_read;
    end
    config_now = config_read;
  end

  // grant length of the next key: the backlog left after this grant, up to 4 KB
  logic [22:0] backlog_now;
  logic [12:0] next_length_now;
  logic [14:0] low_difference;
  logic [12:0] grant_length;
  logic [12:0] doorbell_length;
  logic [12:0] scrub_length;
  logic        newly_backlogged;
  logic        owed_now;
  logic        read_keys;
  logic        keyed_now;
  logic        paired_now;
  logic        class_now;
  logic        read_promotes;
  logic        stored_length;
  logic [15:0] inverse_now;
  logic [15:0] excess_now;
  logic [9:0]  elapsed_now;

  assign backlog_now = state_now[STATE_BACKLOG_LSB +: STATE_BACKLOG_BITS];
  assign next_length_now = usage_now[USAGE_NEXT_LEN_LSB +: USAGE_NEXT_LEN_BITS];
  assign low_difference = {1'b0, backlog_now[13:0]} - {2'b00, next_length_now};

  always_comb begin
    if (|backlog_now[22:14]) begin
      grant_length = MAX_LENGTH;
    end else if (low_difference[14]) begin
      grant_length = '0;
    end else if (|low_difference[13:12]) begin
      grant_length = MAX_LENGTH;
    end else begin
      grant_length = {1'b0, low_difference[11:0]};
    end
  end

  assign doorbell_length = (|read_bytes[19:12]) ? MAX_LENGTH : {1'b0, read_bytes[11:0]};
  assign scrub_length = (|backlog_now[22:12]) ? MAX_LENGTH : {1'b0, backlog_now[11:0]};
  assign keyed_now = usage_now[USAGE_KEYED_BIT];
  assign paired_now = usage_now[USAGE_PAIRED_BIT];
  assign class_now = usage_now[USAGE_CLASS_BIT];
  assign owed_now = usage_now[USAGE_OWED_BIT];
  assign newly_backlogged = read_kind.doorbell & (backlog_now == '0) & (read_bytes != '0);

  // an owed key is made by the VF's scrub, from the backlog that it then finds
  assign read_keys = newly_backlogged | (read_kind.scrub & owed_now & (backlog_now != '0)) |
                     (read_kind.grant & ~paired_now & (grant_length != '0));

  // promotion candidates: a doorbell or scrub of a VF keyed as excess and not paired, or the grant of a
  // paired VF whose in-profile key was picked; their operand is the stored grant length. A scrub of the scan
  // promotes only a VF whose promotion was refused before.
  assign read_promotes = keyed_now & ~class_now & ~newly_backlogged &
                         (read_kind.grant ? paired_now & read_inprof :
                                            (read_kind.doorbell | (read_kind.scrub & (~read_scan | usage_now[USAGE_REFUSED_BIT]))) &
                                            ~paired_now);
  assign stored_length = paired_now | (keyed_now & ~read_kind.grant);
  assign inverse_now = (config_now[15:8] == '0) ? MIN_INVERSE : config_now[15:0];
  assign excess_now = (config_now[63:56] == '0) ? MIN_INVERSE : config_now[63:48];
  assign elapsed_now = meter_time - state_now[STATE_LAST_LSB +: STATE_LAST_BITS];

  // operand stage
  kind_t                 operand_kind;
  logic                  operand_keys;
  logic                  operand_promotes;
  logic                  operand_inprof;
  logic [19:0]           operand_bytes;
  logic [63:0]           operand_state;
  logic [63:0]           operand_usage;
  logic [63:0]           operand_config;
  logic [12:0]           operand_length;
  logic [15:0]           operand_inverse;
  logic [15:0]           operand_excess;
  logic [9:0]            operand_elapsed;
  logic [9:0]            operand_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_kind <= '0;
      operand_keys <= 1'b0;
      operand_promotes <= 1'b0;
      operand_vf <= '0;
      operand_usage <= '0;
    end else begin
      operand_valid <= read_valid;
      operand_kind <= read_kind;
      operand_keys <= read_valid & read_keys;
      operand_promotes <= read_valid & read_promotes;
      operand_vf <= read_vf;
      operand_usage <= usage_now;
    end
  end

  always_ff @(posedge clk) begin
    operand_bytes <= read_bytes;
    operand_state <= state_now;
    operand_config <= config_now;
    operand_inprof <= read_inprof;
    if (stored_length) begin
      operand_length <= next_length_now;
    end else if (read_kind.grant) begin
      operand_length <= grant_length;
    end else if (read_kind.scrub) begin
      operand_length <= scrub_length;
    end else begin
      operand_length <= doorbell_length;
    end
    operand_inverse <= inverse_now;
    operand_excess <= excess_now;
    operand_elapsed <= elapsed_now;
    operand_time <= meter_time;
  end

  // grant length, software read data and the engine write acknowledge leave from the operand stage
  assign gnt_valid = operand_valid & operand_kind.grant;
  assign gnt_vf = gnt_valid ? operand_vf : '0;
  assign gnt_bytes = gnt_valid ? operand_usage[USAGE_NEXT_LEN_LSB +: USAGE_NEXT_LEN_BITS] : '0;
  assign sw_ack = operand_valid & operand_kind.software;
  assign eng_write_ack = operand_valid & operand_kind.engine;

  always_comb begin
    case (sw_mem)
      MEM_CONFIG: sw_rdata = operand_config;
      MEM_STATE: sw_rdata = operand_state;
      default: sw_rdata = operand_usage;
    endcase
    if (!sw_ack) begin
      sw_rdata = '0;
    end
  end

  // first arithmetic stage: products, backlog, usage counters and start tags
  logic [22:0] operand_backlog;
  logic [15:0] operand_tokens;
  logic [14:0] operand_finish;
  logic [15:0] operand_rate;
  logic [15:0] operand_burst;
  logic [12:0] operand_next_length;
  logic [23:0] operand_granted;
  logic [15:0] operand_demand;
  logic [25:0] meter_product;
  // increments keep the product above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] inprof_product;
  logic [28:0] excess_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] backlog_sum;
  logic [23:0] backlog_left;
  logic [22:0] new_backlog;
  logic [24:0] granted_sum;
  logic [23:0] new_granted;
  logic [16:0] demand_sum;
  logic [15:0] new_demand;
  logic [14:0] inprof_start;
  logic [14:0] excess_start;
  logic [16:0] tokens_over_burst;
  logic [16:0] tokens_over_length;
  logic [16:0] burst_over_length;
  // only the sign of the backlog compare is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] backlog_over_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        operand_paired;
  logic        excess_first;
  logic [63:0] software_mask;
  logic [63:0] usage_software_mask;
  logic [63:0] merged_state;
  logic [63:0] merged_usage;
  logic [3:0]  state_write_fields;
  logic [3:0]  usage_write_fields;

  assign operand_backlog = operand_state[STATE_BACKLOG_LSB +: STATE_BACKLOG_BITS];
  assign operand_tokens = operand_state[STATE_TOKENS_LSB +: STATE_TOKENS_BITS];
  assign operand_finish = operand_state[STATE_FINISH_LSB +: STATE_FINISH_BITS];
  assign operand_rate = operand_config[CONFIG_RATE_LSB +: CONFIG_FIELD_BITS];
  assign operand_burst = operand_config[CONFIG_BURST_LSB +: CONFIG_FIELD_BITS];
  assign operand_next_length = operand_usage[USAGE_NEXT_LEN_LSB +: USAGE_NEXT_LEN_BITS];
  assign operand_granted = operand_usage[USAGE_GRANTED_LSB +: USAGE_GRANTED_BITS];
  assign operand_demand = operand_usage[USAGE_DEMAND_LSB +: USAGE_DEMAND_BITS];

  assign meter_product = operand_elapsed * operand_rate;
  assign inprof_product = operand_length * operand_inverse;
  assign excess_product = operand_length * operand_excess;

  assign backlog_sum = {1'b0, operand_backlog} + {4'd0, operand_bytes};
  assign backlog_left = {1'b0, operand_backlog} - {11'd0, operand_next_length};
  assign granted_sum = {1'b0, operand_granted} + {12'd0, operand_next_length};
  assign new_granted = granted_sum[24] ? '1 : granted_sum[23:0];
  assign demand_sum = {1'b0, operand_demand - {2'b00, operand_demand[15:2]}} + {1'b0, operand_granted[23:8]};
  assign new_demand = demand_sum[16] ? '1 : demand_sum[15:0];

  always_comb begin
    if (operand_kind.doorbell) begin
      new_backlog = backlog_sum[23] ? '1 : backlog_sum[22:0];
    end else if (operand_kind.grant) begin
      new_backlog = backlog_left[23] ? '0 : backlog_left[22:0];
    end else begin
      new_backlog = operand_backlog;
    end
  end

  // start tag per class: a granted VF that keeps its class starts from its finish tag, kept within
  // 4096 ahead of the class virtual time; otherwise the class virtual time
  function automatic logic [14:0] start_tag(input logic [14:0] finish, input logic [14:0] vtime, input logic rebase);
    logic [14:0] ahead;
    ahead = finish - vtime;
    if (rebase || ahead[14]) begin
      return vtime;
    end else if (ahead[13] || (ahead[12] && ahead[11:0] != '0)) begin
      return vtime + 15'd4096;
    end else begin
      return finish;
    end
  endfunction

  // keys of doorbells and scrubs are first keys, owed ones included, and start from the virtual time
  assign inprof_start = start_tag(operand_finish, vtime_inprof,
                                  operand_kind.doorbell | operand_kind.scrub | ~operand_usage[USAGE_CLASS_BIT]);
  assign excess_start = start_tag(operand_finish, vtime_excess,
                                  operand_kind.doorbell | operand_kind.scrub | operand_usage[USAGE_CLASS_BIT]);

  assign tokens_over_burst = {1'b0, operand_tokens} - {1'b0, operand_burst};
  assign tokens_over_length = {1'b0, operand_tokens} - {4'd0, operand_length};
  assign burst_over_length = {1'b0, operand_burst} - {4'd0, operand_length};

  // a promotion leaves two grant lengths of backlog after the RMW's own change: a doorbell's bytes added,
  // a grant's length subtracted
  assign backlog_over_pair = {2'b00, operand_backlog} + {5'd0, operand_kind.doorbell ? operand_bytes : 20'd0} -
                             {11'd0, operand_length, 1'b0} - {12'd0, operand_kind.grant ? operand_length : 13'd0};

  // the grant of a paired VF keeps it keyed; one whose excess key went first marks the in-profile key as
  // the last one and starts the VF's next key from the virtual time
  assign operand_paired = operand_usage[USAGE_PAIRED_BIT];
  assign excess_first = operand_kind.grant & operand_paired & ~operand_inprof;

  // software and engine writes merge their fields here
  assign software_mask = {{16{sw_wmask[3]}}, {16{sw_wmask[2]}}, {16{sw_wmask[1]}}, {16{sw_wmask[0]}}};

  // the grant length and the flags of the usage word are the hardware's own
  assign usage_software_mask = software_mask & {{(64 - USAGE_SOFTWARE_BITS){1'b0}}, {USAGE_SOFTWARE_BITS{1'b1}}};

  always_comb begin
    merged_state = operand_state;
    merged_usage = operand_usage;
    merged_config = operand_config;
    state_write_fields = '0;
    usage_write_fields = '0;
    config_write_fields = '0;
    if (operand_kind.software && sw_write) begin
      case (sw_mem)
        MEM_CONFIG: begin
          merged_config = (operand_config & ~software_mask) | (sw_wdata & software_mask);
          config_write_fields = sw_wmask;
        end
        MEM_STATE: begin
          merged_state = (operand_state & ~software_mask) | (sw_wdata & software_mask);
          state_write_fields = sw_wmask;
        end
        default: begin
          merged_usage = (operand_usage & ~usage_software_mask) | (sw_wdata & usage_software_mask);
          usage_write_fields = sw_wmask;
        end
      endcase
    end
    if (operand_kind.engine) begin
      merged_config[CONFIG_EXCESS_LSB +: CONFIG_FIELD_BITS] = eng_inverse;
      config_write_fields = 4'b1000;
    end
    if (operand_kind.gather) begin
      usage_write_fields = 4'hf;
    end
    if (operand_kind.grant) begin
      merged_usage[USAGE_KEYED_BIT] = operand_paired;
      merged_usage[USAGE_PAIRED_BIT] = 1'b0;
      usage_write_fields = 4'hf;
    end
    if (excess_first) begin
      merged_usage[USAGE_CLASS_BIT] = 1'b1;
      merged_state[STATE_FINISH_LSB +: STATE_FINISH_BITS] = vtime_inprof;
    end
    if (operand_kind.doorbell | operand_kind.grant | operand_kind.scrub) begin
      merged_state[STATE_LAST_LSB +: STATE_LAST_BITS] = operand_time;
      state_write_fields = 4'hf;
    end
    if (operand_keys || operand_promotes) begin
      usage_write_fields = 4'hf;
    end
  end

  // math stage; the backlog and the usage counters are merged here, apart from the software fields
  logic [25:0] math_meter_product;
  logic [13:0] math_inprof_increment;
  logic [13:0] math_excess_increment;
  logic [14:0] math_inprof_start;
  logic [14:0] math_excess_start;
  logic [15:0] math_tokens;
  logic [15:0] math_burst;
  logic [16:0] math_tokens_over_burst;
  logic [16:0] math_tokens_over_length;
  logic [15:0] math_burst_over_length;
  logic        math_burst_covers;
  logic        math_backlog_covers;
  logic        math_keys;
  logic        math_promotes;
  logic [12:0] math_length;
  logic        math_overflow;
  logic [63:0] math_state;
  logic [63:0] math_usage;
  logic [22:0] math_backlog;
  logic [23:0] math_granted;
  logic [15:0] math_demand;
  logic [3:0]  math_state_fields;
  logic [3:0]  math_usage_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      math_valid <= 1'b0;
      math_kind <= '0;
      math_keys <= 1'b0;
      math_promotes <= 1'b0;
      math_vf <= '0;
      math_usage <= '0;
    end else begin
      math_valid <= operand_valid;
      math_kind <= operand_kind;
      math_keys <= operand_keys;
      math_promotes <= operand_promotes;
      math_vf <= operand_vf;
      math_usage <= merged_usage;
    end
  end

  always_ff @(posedge clk) begin
    math_meter_product <= meter_product;
    math_inprof_increment <= inprof_product[28:15];
    math_excess_increment <= excess_product[28:15];
    math_inprof_start <= inprof_start;
    math_excess_start <= excess_start;
    math_tokens <= operand_tokens;
    math_burst <= operand_burst;
    math_tokens_over_burst <= tokens_over_burst;
    math_tokens_over_length <= tokens_over_length;
    math_burst_over_length <= burst_over_length[15:0];
    math_burst_covers <= ~burst_over_length[16];
    math_backlog_covers <= ~backlog_over_pair[24];
    math_length <= operand_length;
    math_overflow <= operand_kind.doorbell & backlog_sum[23];
    math_state <= merged_state;
    math_backlog <= new_backlog;
    math_granted <= operand_kind.grant ? new_granted : '0;
    math_demand <= new_demand;
    math_state_fields <= state_write_fields;
    math_usage_fields <= usage_write_fields;
  end

  assign eng_gather_ack = math_valid & math_kind.gather;
  assign eng_demand = eng_gather_ack ? math_demand : '0;
  // an owed VF is backlogged and counts as keyed
  assign eng_keyed = eng_gather_ack & (math_usage[USAGE_KEYED_BIT] | math_usage[USAGE_OWED_BIT]);

  // second arithmetic stage: refill, profile and finish tag
  // the refill compares read only the sign, and the sums only their low 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] refill_sum;
  logic [27:0] refill_over_burst;
  logic [27:0] refill_over_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] refilled;
  logic        covers;
  logic        inprof;
  logic        inprof_key_room;
  logic        owe;
  logic        promote_ready;
  logic        promote;
  logic        take_tokens;
  logic [15:0] new_tokens;
  logic [14:0] inprof_tag;
  logic [14:0] excess_tag;
  logic [14:0] finish_tag;
  logic [63:0] final_state;
  logic [63:0] final_usage;

  function automatic logic [14:0] increment(input logic [13:0] scaled);
    if (scaled == '0) begin
      return 15'd1;
    end else if (scaled[13] && scaled[12:0] != '0) begin
      return 15'd8192;
    end else begin
      return {1'b0, scaled};
    end
  endfunction

  assign refill_sum = {1'b0, math_meter_product} + {11'd0, math_tokens};
  assign refill_over_burst = {2'b00, math_meter_product} + {{11{math_tokens_over_burst[16]}}, math_tokens_over_burst};
  assign refill_over_length = {2'b00, math_meter_product} + {{11{math_tokens_over_length[16]}}, math_tokens_over_length};
  assign refilled = refill_over_burst[27] ? refill_sum[15:0] : math_burst;
  assign covers = math_burst_covers & ~refill_over_length[27];
  // a key that finds no room is owed to a later scrub of its VF, and its tokens stay unspent. An in-profile
  // key never enters the excess queue. First keys leave part of each queue to the re-keys of grants, and a
  // doorbell's in-profile first key leaves the third entry of the in-profile queue to promotions and to the
  // in-profile keys of scrubs, which the VF owes already.
  assign inprof = math_keys & covers;
  assign inprof_key_room = math_kind.grant ? inprof_room : math_kind.doorbell ? first_inprof_room : promote_room;
  assign owe = math_keys & ~(inprof ? inprof_key_room : (math_kind.grant ? queue_room : first_key_room));
  assign promote_ready = math_promotes & covers & math_backlog_covers;
  assign promote = promote_ready & promote_room;
  assign take_tokens = (inprof & ~owe) | promote;

  always_comb begin
    if (!take_tokens) begin
      new_tokens = refilled;
    end else if (refill_over_burst[27]) begin
      new_tokens = refill_over_length[15:0];
    end else begin
      new_tokens = math_burst_over_length;
    end
  end

  assign inprof_tag = math_inprof_start + increment(math_inprof_increment);
  assign excess_tag = math_excess_start + increment(math_excess_increment);
  assign finish_tag = take_tokens ? inprof_tag : excess_tag;

  always_comb begin
    final_state = math_state;
    final_usage = math_usage;
    if (math_kind.doorbell | math_kind.grant | math_kind.scrub) begin
      final_state[STATE_BACKLOG_LSB +: STATE_BACKLOG_BITS] = math_backlog;
      final_state[STATE_TOKENS_LSB +: STATE_TOKENS_BITS] = new_tokens;
    end
    if (math_kind.gather | math_kind.grant) begin
      final_usage[USAGE_GRANTED_LSB +: USAGE_GRANTED_BITS] = math_granted;
    end
    if (math_kind.gather) begin
      final_usage[USAGE_DEMAND_LSB +: USAGE_DEMAND_BITS] = math_demand;
    end
    if (math_keys && !owe) begin
      final_state[STATE_FINISH_LSB +: STATE_FINISH_BITS] = finish_tag;
      final_usage[USAGE_NEXT_LEN_LSB +: USAGE_NEXT_LEN_BITS] = math_length;
      final_usage[USAGE_CLASS_BIT] = inprof;
      final_usage[USAGE_KEYED_BIT] = 1'b1;
      final_usage[USAGE_OWED_BIT] = 1'b0;
    end
    if (owe) begin
      final_usage[USAGE_OWED_BIT] = 1'b1;
    end
    if (promote) begin
      final_usage[USAGE_PAIRED_BIT] = 1'b1;
    end
    if (promote || (math_keys && !owe)) begin
      final_usage[USAGE_REFUSED_BIT] = 1'b0;
    end
    if (promote_ready && !promote_room) begin
      final_usage[USAGE_REFUSED_BIT] = 1'b1;
    end
  end

  assign key_valid = math_valid & ((math_keys & ~owe) | promote);
  assign key = {take_tokens, finish_tag, math_vf};
  assign key_inprof_queue = math_valid & take_tokens;
  assign key_promotion = math_valid & promote;
  assign retry_mark = math_valid & owe & ~(inprof & math_kind.scrub);
  assign retry_inprof = inprof;
  assign promote_retry = math_valid & ((promote_ready & ~promote_room) | (owe & inprof & math_kind.scrub));
  assign retry_increment = increment(math_inprof_increment);
  assign retry_vf = math_vf;

  // write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_vf <= '0;
      write_state_fields <= '0;
      write_usage_fields <= '0;
      overflow_pulse <= 1'b0;
    end else begin
      write_valid <= math_valid;
      write_vf <= math_vf;
      write_state_fields <= math_valid ? math_state_fields : '0;
      write_usage_fields <= math_valid ? math_usage_fields : '0;
      overflow_pulse <= math_valid & math_overflow;
    end
  end

  always_ff @(posedge clk) begin
    write_state <= final_state;
    write_usage <= final_usage;
  end

  assign overflow_vf = overflow_pulse ? write_vf : '0;

  // words written at the last edge, for an operation that read at that edge
  always_ff @(posedge clk) begin
    old_state <= write_state;
    old_usage <= write_usage;
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) $onehot0(issue_kind));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) sweep_active |-> !issue_valid && !write_valid);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) issue_valid |=> state_from_write == $past(math_valid && math_vf == issue_vf) && usage_from_write == state_from_write);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) math_valid |-> !(math_keys && math_promotes));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) issue_inprof |-> issue_grant);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) math_valid && owe |-> !key_valid);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) math_valid && math_kind.grant && inprof |-> inprof_room);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) issue_valid |=> state_from_old == $past(write_valid && write_vf == issue_vf) && usage_from_old == state_from_old);

endmodule
