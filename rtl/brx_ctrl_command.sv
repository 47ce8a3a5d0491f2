module brx_ctrl_command (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  // command stream
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [31:0]      cmd_data,

  // register access
  output logic             write_enable,
  output logic [7:0]       write_address,
  output logic [31:0]      write_data,
  output logic [7:0]       read_address,
  input  logic [31:0]      read_value,

  // energy detector
  input  logic [1:0][1:0]  snap_state,
  input  logic [1:0][31:0] snap_tag,
  output logic             wideband_start,
  output logic             wideband_select,
  input  logic             wideband_accept,
  input  logic             wideband_refuse,
  input  logic [1:0]       wideband_busy,
  input  logic [1:0]       wideband_done,
  input  logic [1:0]       wideband_complete,
  output logic             snap_release,
  output logic             snap_release_select,
  output logic             dump_request,
  output logic             dump_select,
  output logic [8:0]       dump_address,
  input  logic             dump_grant,
  input  logic             dump_data_valid,
  input  logic [31:0]      dump_data,

  // record words
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic             word_last,
  input  logic             word_take
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    EXECUTE,
    WAIT_ANSWER,
    WAIT_RELEASE,
    RESPOND,
    DUMP_HEADER,
    DUMP_BODY
  } engine_state_t;

  localparam logic [7:0] OP_WRITE   = 8'h01;
  localparam logic [7:0] OP_READ    = 8'h02;
  localparam logic [7:0] OP_CAPTURE = 8'h03;
  localparam logic [7:0] OP_DUMP    = 8'h04;
  localparam logic [7:0] OP_RELEASE = 8'h05;

  engine_state_t engine_state;
  logic [31:0]   command;
  logic [63:0]   response;
  logic [1:0]    finish_pending;
  logic [1:0]    finish_complete;
  logic          finish_select;
  logic [1:0]    finish_take;
  logic [31:0]   finish_tag;
  logic [7:0]    opcode;
  logic          dump_snapshot;
  logic          operand_snapshot;
  logic [8:0]    dump_first;
  logic [8:0]    dump_count;
  logic [7:0]    dump_length;
  logic          dump_refused;
  logic          release_allowed;

  assign opcode = command[31:24];
  assign operand_snapshot = command[0];
  assign dump_snapshot = command[20];
  assign dump_first = command[8:0];
  assign dump_count = {1'b0, command[16:9]} + 9'd1;
  assign dump_length = 8'd1 + dump_count[8:1] + {7'd0, dump_count[0]};
  assign dump_refused = (snap_state[dump_snapshot] == 2'd1) | wideband_busy[dump_snapshot];
  assign release_allowed = (snap_state[operand_snapshot] == 2'd3) & ~wideband_busy[operand_snapshot];
  assign finish_select = ~finish_pending[0];
  assign finish_tag = snap_tag[finish_select];
  assign finish_take = ((engine_state == IDLE) & enable & (finish_pending != 2'd0)) ? (finish_select ? 2'b10 : 2'b01) : 2'b00;

  assign cmd_ready = enable & (((engine_state == IDLE) & (finish_pending == 2'd0)) | (engine_state == WRITE_DATA));
  assign read_address = command[7:0];
  assign wideband_start = (engine_state == EXECUTE) & (opcode == OP_CAPTURE);
  assign wideband_select = operand_snapshot;
  assign snap_release = (engine_state == EXECUTE) & (opcode == OP_RELEASE) & release_allowed;
  assign snap_release_select = operand_snapshot;

  // dump reads, at most four entries read or waiting
  logic [8:0]       request_left;
  logic [8:0]       emit_left;
  logic [1:0]       in_flight;
  logic [3:0][31:0] entries;
  logic [1:0]       entry_read;
  logic [1:0]       entry_write;
  logic [2:0]       entry_count;
  logic             body_word;
  logic             body_last;
  logic [63:0]      body_data;
  logic [1:0]       entry_pop;

  assign dump_request = (engine_state == DUMP_BODY) & (request_left != 9'd0)
                      & ({1'b0, entry_count} + {2'd0, in_flight} < 4'd4);
  assign dump_select = dump_snapshot;
  assign body_last = (emit_left <= 9'd2);
  assign body_word = (engine_state == DUMP_BODY) & ((emit_left == 9'd1) ? (entry_count != 3'd0) : (entry_count >= 3'd2));
  assign body_data = {entries[entry_read], (emit_left == 9'd1) ? 32'd0 : entries[entry_read + 2'd1]};
  assign entry_pop = ((engine_state == DUMP_BODY) & word_take) ? ((emit_left == 9'd1) ? 2'd1 : 2'd2) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      entry_read <= '0;
      entry_write <= '0;
      entry_count <= '0;
      in_flight <= '0;
    end else begin
      if (dump_data_valid) begin
        entries[entry_write] <= dump_data;
        entry_write <= entry_write + 2'd1;
      end
      entry_read <= entry_read + entry_pop;
      entry_count <= entry_count + {2'd0, dump_data_valid} - {1'b0, entry_pop};
      in_flight <= in_flight + {1'b0, dump_grant} - {1'b0, dump_data_valid};
    end
  end

  // record words
  always_comb begin
    word_valid = 1'b0;
    word_last = 1'b1;
    word_data = response;
    case (engine_state)
      RESPOND: begin
        word_valid = 1'b1;
      end
      DUMP_HEADER: begin
        word_valid = 1'b1;
        word_last = 1'b0;
      end
      DUMP_BODY: begin
        word_valid = body_word;
        word_last = body_last;
        word_data = body_data;
      end
      default: ;
    endcase
  end

  // packet engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= IDLE;
      command <= '0;
      response <= '0;
      finish_pending <= '0;
      finish_complete <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      request_left <= '0;
      emit_left <= '0;
      dump_address <= '0;
    end else begin
      write_enable <= 1'b0;

      finish_pending <= (finish_pending & ~finish_take) | wideband_done;
      finish_complete <= (finish_complete & ~wideband_done) | (wideband_done & wideband_complete);

      case (engine_state)
        IDLE: begin
          if (enable & (finish_pending != 2'd0)) begin
            if (finish_complete[finish_select]) begin
              response <= {4'h5, 4'h3, 8'd1, OP_CAPTURE, 8'd0, finish_select, finish_tag[30:0]};
            end else begin
              response <= {4'h5, 4'h2, 8'd1, OP_CAPTURE, 8'd0, OP_CAPTURE, 23'd0, finish_select};
            end
            engine_state <= RESPOND;
          end else if (cmd_valid & cmd_ready) begin
            command <= cmd_data;
            if (cmd_data[31:24] == OP_WRITE) begin
              engine_state <= WRITE_DATA;
            end else begin
              engine_state <= EXECUTE;
            end
          end
        end

        WRITE_DATA: begin
          if (cmd_valid) begin
            write_enable <= 1'b1;
            write_address <= command[7:0];
            write_data <= cmd_data;
            engine_state <= IDLE;
          end
        end

        EXECUTE: begin
          case (opcode)
            OP_READ: begin
              response <= {4'h2, 4'h0, 8'd1, command[7:0], 8'd0, read_value};
              engine_state <= RESPOND;
            end
            OP_CAPTURE: begin
              engine_state <= WAIT_ANSWER;
            end
            OP_DUMP: begin
              if (dump_refused) begin
                response <= {4'h5, 4'h2, 8'd1, opcode, 8'd0, command};
                engine_state <= RESPOND;
              end else begin
                response <= {4'h3, 4'h0, dump_length, dump_snapshot, 6'd0, dump_first, snap_tag[dump_snapshot]};
                request_left <= dump_count;
                emit_left <= dump_count;
                dump_address <= dump_first;
                engine_state <= DUMP_HEADER;
              end
            end
            OP_RELEASE: begin
              if (release_allowed) begin
                engine_state <= WAIT_RELEASE;
              end else begin
                response <= {4'h5, 4'h2, 8'd1, opcode, 8'd0, command};
                engine_state <= RESPOND;
              end
            end
            default: begin
              response <= {4'h5, 4'h1, 8'd1, opcode, 8'd0, command};
              engine_state <= RESPOND;
            end
          endcase
        end

        WAIT_ANSWER: begin
          if (wideband_accept) begin
            engine_state <= IDLE;
          end else if (wideband_refuse) begin
            response <= {4'h5, 4'h2, 8'd1, OP_CAPTURE, 8'd0, command};
            engine_state <= RESPOND;
          end
        end

        WAIT_RELEASE: begin
          if (snap_state[operand_snapshot] != 2'd3) begin
            engine_state <= IDLE;
          end
        end

        RESPOND: begin
          if (word_take) begin
            engine_state <= IDLE;
          end
        end

        DUMP_HEADER: begin
          if (word_take) begin
            engine_state <= DUMP_BODY;
          end
        end

        DUMP_BODY: begin
          if (dump_grant) begin
            request_left <= request_left - 9'd1;
            dump_address <= dump_address + 9'd1;
          end
          if (word_take) begin
            emit_left <= emit_left - {7'd0, entry_pop};
            if (body_last) begin
              engine_state <= IDLE;
            end
          end
        end

        default: engine_state <= IDLE;
      endcase
    end
  end

endmodule
