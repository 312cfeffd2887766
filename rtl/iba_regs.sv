module iba_regs
  import iba_pkg::*;
#(
  parameter int SHARDS = 4,
  localparam int LOCAL_BITS = local_bits(SHARDS),
  localparam int SHARD_BITS = $clog2(SHARDS)
) (
  input  logic                                 clk,
  input  logic                                 rst,
  // raw port reset, read only by the assertions
  input  logic                                 port_rst_n,
  input  logic                                 scan_en,
  input  logic                                 core_ready,

  // transfer from the AXI slave, held levels
  input  logic                                 req,
  input  logic                                 req_write,
  input  logic [15:2]                          req_address,
  input  logic [31:0]                          req_wdata,
  input  logic [3:0]                           req_strobe,
  output logic                                 ack,
  output logic [31:0]                          ack_rdata,
  output logic                                 idle,

  // status
  input  logic                                 grant_active,
  input  logic                                 engine_busy,
  input  logic [7:0]                           credit_count,
  input  logic                                 over_return,
  input  logic [TAG_BITS-1:0]                  vtime_inprof,
  input  logic [TAG_BITS-1:0]                  vtime_excess,
  input  logic [METER_BITS-1:0]                meter_time,
  input  logic [31:0]                          windows,
  input  logic [31:0]                          grants,
  input  logic [SHARDS-1:0]                    overflow_pulse,
  input  logic [SHARDS-1:0][LOCAL_BITS-1:0]    overflow_vf,

  // control
  output logic                                 engine_enable,
  output logic [31:0]                          window_length,
  output logic [23:0]                          capacity,

  // software memory access
  output logic [SHARDS-1:0]                    sw_req,
  output logic                                 sw_write,
  output logic [1:0]                           sw_mem,
  output logic [LOCAL_BITS-1:0]                sw_vf,
  output logic [63:0]                          sw_wdata,
  output logic [3:0]                           sw_wmask,
  input  logic [SHARDS-1:0]                    sw_ack,
  input  logic [SHARDS-1:0][63:0]              sw_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4942_4101;

  typedef enum logic [1:0] {
    REGS_IDLE,
    REGS_DECODE,
    REGS_MEMORY,
    REGS_ACK
  } regs_state_t;

  regs_state_t state;

  // captured request
  logic        write;
  logic [15:2] address;
  logic [31:0] wdata;
  logic [3:0]  strobe;

  // block clock runs only around a transfer and in reset
  logic regs_clk;
  logic gate_enable;

  assign gate_enable = rst | req | (state != REGS_IDLE);

  iba_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // address decode
  logic                  memory_window;
  logic [1:0]            memory_select;
  logic [VF_BITS-1:0]    memory_vf;
  logic                  memory_high;
  logic [SHARD_BITS-1:0] memory_shard;
  logic [3:0]            field_mask;
  logic                  global_space;
  logic [3:0]            register_index;

  assign memory_window = address[15] & (address[14:13] != 2'd3);
  assign memory_select = address[14:13];
  assign memory_vf = address[12:3];
  assign memory_high = address[2];
  assign memory_shard = memory_vf[SHARD_BITS-1:0];
  assign field_mask = memory_high ? {&strobe[3:2], &strobe[1:0], 2'b00} : {2'b00, &strobe[3:2], &strobe[1:0]};
  assign global_space = address[15:6] == 10'd0;
  assign register_index = address[5:2];

  // error flags
  logic [1:0]         error;
  logic [VF_BITS-1:0] error_vf;
  logic               any_overflow;
  logic [VF_BITS-1:0] first_overflow_vf;
  logic [1:0]         error_clear;

  always_comb begin
    any_overflow = 1'b0;
    first_overflow_vf = '0;
    for (int s = SHARDS - 1; s >= 0; s--) begin
      if (overflow_pulse[s]) begin
        any_overflow = 1'b1;
        first_overflow_vf = {overflow_vf[s], SHARD_BITS'(s)};
      end
    end
  end

  assign error_clear = (state == REGS_DECODE && write && global_space && register_index == 4'd3 && strobe[0]) ?
                       wdata[1:0] : 2'b00;

  // set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
      error_vf <= '0;
    end else begin
      error[0] <= over_return | (error[0] & ~error_clear[0]);
      error[1] <= any_overflow | (error[1] & ~error_clear[1]);
      if (any_overflow && (!error[1] || error_clear[1])) begin
        error_vf <= first_overflow_vf;
      end
    end
  end

  // global register read
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (global_space) begin
      case (register_index)
        4'd0: register_value = ID_VALUE;
        4'd1: register_value = {31'd0, engine_enable};
        4'd2: register_value = {29'd0, engine_busy, grant_active, core_ready};
        4'd3: register_value = {30'd0, error};
        4'd4: register_value = {22'd0, error_vf};
        4'd5: register_value = {24'd0, credit_count};
        4'd6: register_value = window_length;
        4'd7: register_value = {8'd0, capacity};
        4'd8: register_value = {1'b0, vtime_excess, 1'b0, vtime_inprof};
        4'd9: register_value = {22'd0, meter_time};
        4'd10: register_value = windows;
        4'd11: register_value = grants;
        default: register_value = '0;
      endcase
    end
  end

  logic        target_ack;
  logic [63:0] target_rdata;

  assign target_ack = |(sw_ack & sw_req);
  assign target_rdata = sw_rdata[memory_shard];

  // transfer sequence
  always_ff @(posedge regs_clk) begin
    if (rst) begin
      state <= REGS_IDLE;
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
      strobe <= '0;
      ack <= 1'b0;
      ack_rdata <= '0;
      idle <= 1'b1;
      sw_req <= '0;
      sw_write <= 1'b0;
      sw_mem <= '0;
      sw_vf <= '0;
      sw_wdata <= '0;
      sw_wmask <= '0;
      engine_enable <= 1'b0;
      window_length <= 32'd65536;
      capacity <= 24'h00_8000;
    end else begin
      case (state)
        REGS_IDLE: begin
          idle <= 1'b1;
          if (req && core_ready) begin
            state <= REGS_DECODE;
            idle <= 1'b0;
            write <= req_write;
            address <= req_address;
            wdata <= req_wdata;
            strobe <= req_strobe;
          end
        end
        REGS_DECODE: begin
          if (memory_window && !(write && field_mask == 4'd0)) begin
            state <= REGS_MEMORY;
            sw_req[memory_shard] <= 1'b1;
            sw_write <= write;
            sw_mem <= memory_select;
            sw_vf <= memory_vf[VF_BITS-1:SHARD_BITS];
            sw_wdata <= {wdata, wdata};
            sw_wmask <= field_mask;
          end else begin
            state <= REGS_ACK;
            ack <= 1'b1;
            ack_rdata <= (write || memory_window) ? 32'd0 : register_value;
          end
          if (write && global_space) begin
            for (int b = 0; b < 4; b++) begin
              if (strobe[b]) begin
                if (register_index == 4'd6) begin
                  window_length[8*b +: 8] <= wdata[8*b +: 8];
                end
                if (register_index == 4'd7 && b < 3) begin
                  capacity[8*b +: 8] <= wdata[8*b +: 8];
                end
              end
            end
            if (register_index == 4'd1 && strobe[0]) begin
              engine_enable <= wdata[0];
            end
          end
        end
        REGS_MEMORY: begin
          if (target_ack) begin
            state <= REGS_ACK;
            sw_req <= '0;
            ack <= 1'b1;
            ack_rdata <= memory_high ? target_rdata[63:32] : target_rdata[31:0];
          end
        end
        REGS_ACK: begin
          if (!req) begin
            state <= REGS_IDLE;
            ack <= 1'b0;
            idle <= 1'b1;
          end
        end
        default: begin
          state <= REGS_IDLE;
        end
      endcase
    end
  end

  // four-phase order
  // an AXI reset can drop a request that the core has taken, so its acknowledge may rise after the request fell
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) !ack && !req && idle |=> !ack);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) ack && req |=> ack);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) (sw_req & (sw_req - 1'b1)) == '0);

endmodule
