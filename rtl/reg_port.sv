module reg_port
  import amo_pkg::*;
(
  input  logic          rclk,
  input  logic          rrst_n,
  input  logic          clk,
  input  logic          rst_n,

  // register port
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // table commands
  output logic          tbl_cmd_valid,
  output logic          tbl_cmd_write,
  output logic [7:0]    tbl_cmd_index,
  output logic [127:0]  tbl_cmd_wdata,
  input  logic          tbl_cmd_done,
  input  logic [127:0]  tbl_cmd_rdata,
  input  logic          table_ready,

  // status
  input  logic          status_asleep,
  input  logic          status_clamped,
  input  logic [7:0]    status_outstanding
);

  typedef enum logic [3:0] {
    IDLE,
    ACCESS,
    SETTLE,
    LAUNCH,
    COMMAND_WAIT,
    STATUS_LAUNCH,
    STATUS_WAIT,
    ACKNOWLEDGE,
    RELEASE
  } port_state_t;

  port_state_t   state;
  logic [31:0]   stage_word [4];
  logic [7:0]    command_index;
  logic          command_write;
  logic          command_request;
  logic          status_request;
  logic [31:0]   read_value;
  logic          clock_side_idle;
  logic          recovering;
  logic          command_busy_sync;
  logic          command_ack_sync;
  logic          status_ack_sync;

  logic          command_request_sync;
  logic          status_request_sync;
  logic          command_busy;
  logic          command_ack;
  logic          status_ack;
  logic [127:0]  command_result;
  logic [10:0]   status_snapshot;

  // rclk side

  // local register reads
  always_comb begin
    case (reg_addr)
      REG_STAGE0: read_value = stage_word[0];
      REG_STAGE1: read_value = stage_word[1];
      REG_STAGE2: read_value = stage_word[2];
      REG_STAGE3: read_value = stage_word[3];
      REG_COMMAND: read_value = {23'd0, command_write, command_index};
      REG_ID: read_value = BLOCK_ID;
      default: read_value = '0;
    endcase
  end

  // After rrst_n the clk side may still be finishing a command with the staging
  // words and command fields, so no access is taken until every flag from the
  // clk side has fallen.
  assign clock_side_idle = ~command_busy_sync & ~command_ack_sync & ~status_ack_sync;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      recovering <= 1'b1;
    end else if (clock_side_idle) begin
      recovering <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      command_request <= 1'b0;
      status_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !recovering) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (reg_write) begin
            reg_rdata <= '0;
            if (reg_addr == REG_COMMAND) begin
              state <= SETTLE;
            end else begin
              state <= ACKNOWLEDGE;
            end
          end else if (reg_addr == REG_STATUS) begin
            state <= STATUS_LAUNCH;
          end else begin
            reg_rdata <= read_value;
            state <= ACKNOWLEDGE;
          end
        end
        // the command fields settle for two rclk cycles before the request rises
        SETTLE: begin
          state <= LAUNCH;
        end
        // a new request waits for the previous acknowledge to fall
        LAUNCH: begin
          if (!command_busy_sync && !command_ack_sync) begin
            command_request <= 1'b1;
            state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (command_ack_sync) begin
            command_request <= 1'b0;
            reg_ack <= 1'b1;
            state <= RELEASE;
          end
        end
        STATUS_LAUNCH: begin
          if (!status_ack_sync) begin
            status_request <= 1'b1;
            state <= STATUS_WAIT;
          end
        end
        STATUS_WAIT: begin
          if (status_ack_sync) begin
            status_request <= 1'b0;
            reg_rdata <= {16'd0, status_snapshot[10:3], 5'd0, status_snapshot[2:0]};
            reg_ack <= 1'b1;
            state <= RELEASE;
          end
        end
        ACKNOWLEDGE: begin
          reg_ack <= 1'b1;
          state <= RELEASE;
        end
        RELEASE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // staging words and command fields, not reset
  for (genvar k = 0; k < 4; k++) begin : g_stage
    always_ff @(posedge rclk) begin
      if (state == ACCESS && reg_write && reg_addr == REG_STAGE0 + 12'(4 * k)) begin
        stage_word[k] <= reg_wdata;
      end else if (state == COMMAND_WAIT && command_ack_sync && !command_write) begin
        stage_word[k] <= command_result[32 * k +: 32];
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (state == ACCESS && reg_write && reg_addr == REG_COMMAND) begin
      command_index <= reg_wdata[7:0];
      command_write <= reg_wdata[8];
    end
  end

  sync_bit u_command_busy_sync (
    .clk(rclk),
    .data_in(command_busy),
    .data_out(command_busy_sync)
  );

  sync_bit u_command_ack_sync (
    .clk(rclk),
    .data_in(command_ack),
    .data_out(command_ack_sync)
  );

  sync_bit u_status_ack_sync (
    .clk(rclk),
    .data_in(status_ack),
    .data_out(status_ack_sync)
  );

  // clk side

  sync_bit u_command_request_sync (
    .clk(clk),
    .data_in(command_request),
    .data_out(command_request_sync)
  );

  sync_bit u_status_request_sync (
    .clk(clk),
    .data_in(status_request),
    .data_out(status_request_sync)
  );

  // Four-phase handshake with an extra flag. command_busy rises when a request is
  // taken and falls with command_ack, so after rrst_n has dropped the request the
  // rclk side can still tell a command in progress from an idle clk side.
  // rst_n keeps an acknowledge while its request is still high: the request's
  // fall may cross after the release, and the served command must not be taken
  // again. A command not yet acknowledged is dropped and taken again after the
  // reset, from the level of its request, once the sweep has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= command_ack & command_request_sync;
      tbl_cmd_valid <= 1'b0;
      command_ack <= command_ack & command_request_sync;
    end else if (!command_busy) begin
      command_busy <= command_request_sync;
      tbl_cmd_valid <= command_request_sync;
    end else if (tbl_cmd_valid) begin
      if (tbl_cmd_done) begin
        tbl_cmd_valid <= 1'b0;
        command_ack <= 1'b1;
      end
    end else if (!command_request_sync) begin
      command_busy <= 1'b0;
      command_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_cmd_done && !tbl_cmd_write) begin
      command_result <= tbl_cmd_rdata;
    end
  end

  assign tbl_cmd_write = command_write;
  assign tbl_cmd_index = command_index;
  assign tbl_cmd_wdata = {stage_word[3], stage_word[2], stage_word[1], stage_word[0]};

  // status snapshot; as above, rst_n keeps an acknowledge while its request is
  // still high, so that a served read is not taken again after the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack <= status_ack & status_request_sync;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (status_request_sync && !status_ack) begin
      status_snapshot <= {status_outstanding, status_clamped, status_asleep, table_ready};
    end
  end

endmodule
