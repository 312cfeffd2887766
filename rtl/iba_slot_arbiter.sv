module iba_slot_arbiter #(
  parameter int LOCAL_BITS = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,

  // requests
  input  logic                  pick,
  input  logic                  scrub_owed,
  input  logic [LOCAL_BITS-1:0] scrub_vf,
  // the scrub request names a VF whose promotion was refused, which is never skipped, or one that may owe a
  // key, which is skipped at or near the head
  input  logic                  promote_request,
  input  logic                  retry_request,
  // the retry of owed keys goes ahead of doorbells
  input  logic                  retry_urgent,
  output logic                  retry_skip,
  input  logic                  engine_request,
  input  logic [LOCAL_BITS-1:0] engine_vf,
  input  logic                  engine_done,
  input  logic                  software_request,
  input  logic [LOCAL_BITS-1:0] software_vf,
  input  logic                  software_done,
  input  logic                  doorbell_request,
  input  logic [LOCAL_BITS-1:0] doorbell_vf,

  // operations issued in the last two cycles
  input  logic                  read_valid,
  input  logic [LOCAL_BITS-1:0] read_vf,
  input  logic                  operand_valid,
  input  logic [LOCAL_BITS-1:0] operand_vf,
  input  logic                  config_write_valid,
  input  logic [LOCAL_BITS-1:0] config_write_vf,

  // entries that can be the head in this cycle or the next
  input  logic                  head_valid,
  input  logic [LOCAL_BITS-1:0] head_vf,
  input  logic                  root_valid,
  input  logic [LOCAL_BITS-1:0] root_vf,
  input  logic [1:0]            top_valid,
  input  logic [LOCAL_BITS-1:0] top_left_vf,
  input  logic [LOCAL_BITS-1:0] top_right_vf,
  input  logic                  queue_valid,
  input  logic [LOCAL_BITS-1:0] queue_vf,

  output logic                  take_scrub,
  output logic                  take_engine,
  output logic                  take_software,
  output logic                  take_doorbell,
  output logic                  hold_head
);

  // owed engine slot
  logic [3:0] engine_wait;
  logic       engine_owed;
  logic       engine_busy;
  logic       software_busy;
  logic       engine_ready;
  logic       software_ready;

  assign engine_owed = engine_wait == 4'd15;
  assign engine_ready = engine_request & ~engine_busy;
  assign software_ready = software_request & ~software_busy;

  always_ff @(posedge clk) begin
    if (rst || take_engine || !engine_ready) begin
      engine_wait <= '0;
    end else if (!engine_owed) begin
      engine_wait <= engine_wait + 1'b1;
    end
  end

  // one request of each port in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      software_busy <= 1'b0;
    end else begin
      if (take_engine) begin
        engine_busy <= 1'b1;
      end else if (engine_done) begin
        engine_busy <= 1'b0;
      end
      if (take_software) begin
        software_busy <= 1'b1;
      end else if (software_done) begin
        software_busy <= 1'b0;
      end
    end
  end

  // per request: 0 scrub, 1 engine, 2 software, 3 doorbell
  logic [LOCAL_BITS-1:0] request_vf [4];
  logic [3:0]            interlocked;
  logic [3:0]            picked_next;
  logic [3:0]            near_head;

  assign request_vf[0] = scrub_vf;
  assign request_vf[1] = engine_vf;
  assign request_vf[2] = software_vf;
  assign request_vf[3] = doorbell_vf;

  // an operation of the same VF issued one or two cycles ago holds a request back, from three on it
  // is forwarded; a grant of the VF can start in the next cycle; the VF can be the head in the next cycle
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      interlocked[r] = (read_valid && read_vf == request_vf[r]) || (operand_valid && operand_vf == request_vf[r]) ||
                       (config_write_valid && config_write_vf == request_vf[r]);
      picked_next[r] = head_valid && head_vf == request_vf[r];
      near_head[r] = (root_valid && root_vf == request_vf[r]) || (top_valid[0] && top_left_vf == request_vf[r]) ||
                     (top_valid[1] && top_right_vf == request_vf[r]) || (queue_valid && queue_vf == request_vf[r]);
    end
  end

  logic scrub_free;
  logic engine_free;
  logic software_free;
  logic doorbell_free;
  logic waits;

  assign scrub_free = ~interlocked[0] & ~picked_next[0];
  assign engine_free = engine_ready & ~interlocked[1] & ~picked_next[1];
  assign software_free = software_ready & ~interlocked[2] & ~picked_next[2];
  assign doorbell_free = doorbell_request & ~interlocked[3] & ~picked_next[3];
  assign waits = ((scrub_owed | promote_request) & picked_next[0]) | (engine_ready & engine_owed & picked_next[1]) |
                 (software_ready & picked_next[2]) | (doorbell_request & picked_next[3]);

  assign retry_skip = enable & retry_request & near_head[0];

  // a doorbell that has waited 31 cycles goes ahead of every retry, so that no load of the heap and queues
  // holds the doorbell register full for longer
  logic [4:0] doorbell_wait;
  logic       doorbell_late;

  assign doorbell_late = &doorbell_wait;

  always_ff @(posedge clk) begin
    if (rst || take_doorbell || !doorbell_request) begin
      doorbell_wait <= '0;
    end else if (!doorbell_late) begin
      doorbell_wait <= doorbell_wait + 1'b1;
    end
  end

  // priority: grant, owed scrub, owed engine, software, late doorbell, promotion retry, urgent owed key retry,
  // doorbell, owed key retry, engine, scrub
  always_comb begin
    take_scrub = 1'b0;
    take_engine = 1'b0;
    take_software = 1'b0;
    take_doorbell = 1'b0;
    hold_head = 1'b0;
    if (enable && !pick) begin
      if (scrub_owed && scrub_free) begin
        take_scrub = 1'b1;
        hold_head = near_head[0];
      end else if (engine_owed && engine_free) begin
        take_engine = 1'b1;
        hold_head = near_head[1];
      end else if (software_free) begin
        take_software = 1'b1;
        hold_head = near_head[2];
      end else if (doorbell_free && doorbell_late) begin
        take_doorbell = 1'b1;
        hold_head = near_head[3];
      end else if (promote_request && scrub_free) begin
        take_scrub = 1'b1;
        hold_head = near_head[0];
      end else if (retry_request && retry_urgent && scrub_free && !near_head[0]) begin
        take_scrub = 1'b1;
      end else if (doorbell_free) begin
        take_doorbell = 1'b1;
        hold_head = near_head[3];
      end else if (retry_request && scrub_free && !near_head[0]) begin
        take_scrub = 1'b1;
      end else if (engine_free && !near_head[1]) begin
        take_engine = 1'b1;
      end else if (scrub_free && !near_head[0]) begin
        take_scrub = 1'b1;
      end
    end
    // a request that a possible grant holds back drops the head for a cycle so that it can go next
    if (enable && waits) begin
      hold_head = 1'b1;
    end
  end

endmodule
