// Register protocol engine of the Ethernet interface.
//
// Takes one request datagram at a time from the MAC's receive buffer, reads
// its header and checks it against the session, the last executed sequence
// number and the stored reply. A new ACCESS runs its accesses one after the
// other through the hub, and every result is written into the stored reply as
// it comes back. Replies that are not stored (bad-request, bad-sequence,
// not-synchronized) are written into a second region of the same memory, so
// the stored reply survives them.
module register_protocol (
  input  logic        clk,
  input  logic        rst,

  // MAC receive buffer
  input  logic        request_valid,
  input  logic [10:0] request_length,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  output logic [10:0] request_address,
  input  logic [7:0]  request_byte,
  output logic        request_done,

  // MAC transmit
  output logic        reply_valid,
  output logic [9:0]  reply_length,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  input  logic [9:0]  reply_address,
  output logic [7:0]  reply_byte,
  input  logic        reply_sent,

  // Hub
  output logic        hub_request,
  output logic        hub_request_write,
  output logic        hub_request_rmw,
  output logic [15:0] hub_request_address,
  output logic [31:0] hub_request_data,
  output logic [31:0] hub_request_mask,
  input  logic        hub_busy,
  input  logic        hub_reply,
  input  register_pkg::status_t hub_reply_status,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] hub_reply_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hub_reply_data,

  // SESSION and PROTOCOL_REJECTS on the Ethernet-domain bus
  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error
);

  import register_pkg::*;

  localparam logic [15:0] MAGIC        = 16'h5354;
  localparam logic [7:0]  VERSION      = 8'd1;
  localparam logic [7:0]  SYNC         = 8'h01;
  localparam logic [7:0]  ACCESS       = 8'h02;
  localparam logic [7:0]  REPLY        = 8'h80;
  localparam logic [7:0]  OP_READ      = 8'h01;
  localparam logic [7:0]  OP_WRITE     = 8'h02;
  localparam logic [7:0]  OP_RMW       = 8'h03;
  localparam int          MAX_ACCESSES = 64;

  localparam logic [7:0] CODE_OK               = 8'h00;
  localparam logic [7:0] CODE_BAD_SEQUENCE     = 8'h01;
  localparam logic [7:0] CODE_NOT_SYNCHRONIZED = 8'h02;
  localparam logic [7:0] CODE_DOMAIN_ERROR     = 8'h03;
  localparam logic [7:0] CODE_ABORTED          = 8'h04;
  localparam logic [7:0] CODE_BAD_REQUEST      = 8'h05;
  localparam logic [7:0] CODE_BAD_ADDRESS      = 8'h06;

  function automatic logic [7:0] status_code(input status_t status);
    case (status)
      STATUS_DONE:         return CODE_OK;
      STATUS_DOMAIN_ERROR: return CODE_DOMAIN_ERROR;
      STATUS_ABORTED:      return CODE_ABORTED;
      STATUS_BAD_REQUEST:  return CODE_BAD_REQUEST;
      default:             return CODE_BAD_ADDRESS;
    endcase
  endfunction

  typedef enum logic [4:0] {
    IDLE, HEADER, DECODE, MEASURE, CHECK, SCAN, JUDGE, ENTRY, ISSUE, WAIT, RECORD, FINISH, LAUNCH,
    WRITE_HEADER, RESPOND, RELEASE
  } state_t;

  state_t state;

  // Session state. The session counter is outside the Ethernet-domain reset
  // and starts from its configuration value, so a SYNC after a reset never
  // reopens a session that a late datagram could still carry.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] session = '0;
  /* verilator lint_on PROCASSINIT */
  logic        synced;
  logic [31:0] last, last_next;
  logic        stored_sync;
  logic [9:0]  stored_length;
  logic [15:0] bad_sequence_count, not_synchronized_count;

  // Request reader
  logic [10:0] read_left;
  logic        read_stride, byte_due, held_due;
  logic [7:0]  byte_held;
  logic [95:0] field;

  logic        reading;
  assign reading = read_left != 0 || byte_due || held_due;

  // Request header
  logic        header_good;
  logic [7:0]  opcode;
  logic [15:0] request_session;
  logic [7:0]  count;
  logic [31:0] sequence_number;
  logic [11:0] access_length;
  logic [5:0]  final_index;
  logic        repeats_last, follows_last, session_match;
  logic        is_sync, is_access, sync_shape, count_good, access_shape;
  logic        bad_op;

  // Access in progress
  logic [5:0]  access_index;
  logic [7:0]  access_op;
  logic [7:0]  access_code;
  logic [31:0] access_data;
  logic        finishing;

  // Reply writer, shared by entries and headers
  logic        write_entry;
  logic [3:0]  write_index;
  logic [4:0]  write_left;
  logic [10:0] write_address;
  logic [7:0]  write_byte;
  logic [7:0]  reply_code;
  logic        transient;

  logic [15:0] next_session;
  assign next_session = session == 16'hFFFF ? 16'd1 : session + 16'd1;

  // Request and reply
  always_ff @(posedge clk)
    if (rst) begin
      state                  <= IDLE;
      synced                 <= 1'b0;
      last                   <= '0;
      last_next              <= 32'd1;
      stored_sync            <= 1'b0;
      stored_length          <= '0;
      bad_sequence_count     <= '0;
      not_synchronized_count <= '0;
      request_address        <= '0;
      request_done           <= 1'b0;
      read_left              <= '0;
      byte_due               <= 1'b0;
      held_due               <= 1'b0;
      reply_valid            <= 1'b0;
      reply_length           <= '0;
      transient              <= 1'b0;
      hub_request            <= 1'b0;
      write_left             <= '0;
    end else begin
      request_done <= 1'b0;
      hub_request  <= 1'b0;

      if (reply_sent) reply_valid <= 1'b0;

      // Fetch one byte per cycle. A byte comes from the receive buffer in the
      // next cycle and is registered once more before it is used, because the
      // block RAM's clock-to-output delay leaves too little of the cycle for
      // the op check behind it.
      byte_due <= read_left != 0;
      held_due <= byte_due;
      if (read_left != 0) begin
        read_left       <= read_left - 11'd1;
        request_address <= request_address + (read_stride ? 11'd12 : 11'd1);
      end
      if (held_due) field <= {field[87:0], byte_held};

      // Write one reply byte per cycle
      if (write_left != 0) begin
        write_left    <= write_left - 5'd1;
        write_address <= write_address + 11'd1;
        write_index   <= write_index + 4'd1;
      end

      case (state)
        IDLE:
          if (request_valid && !reply_valid) begin
            reply_mac  <= request_mac;
            reply_ip   <= request_ip;
            reply_port <= request_port;
            request_address <= '0;
            read_left       <= 11'd12;
            read_stride     <= 1'b0;
            state           <= HEADER;
          end

        HEADER:
          if (!reading) state <= DECODE;

        DECODE: begin
          header_good     <= field[95:80] == MAGIC && field[79:72] == VERSION && !field[71]
                             && request_length >= 11'd12;
          opcode          <= field[71:64];
          request_session <= field[63:48];
          count           <= field[47:40];
          sequence_number <= field[31:0];
          access_length   <= {1'b0, field[47:40], 3'd0} + {2'b0, field[47:40], 2'd0} + 12'd12;
          final_index     <= 6'(field[47:40] - 8'd1);
          is_sync         <= field[71:64] == SYNC;
          is_access       <= field[71:64] == ACCESS;
          sync_shape      <= field[47:40] == 8'd0 && request_length == 11'd12;
          count_good      <= field[47:40] != 8'd0 && field[47:40] <= 8'(MAX_ACCESSES);
          repeats_last    <= field[31:0] == last;
          follows_last    <= field[31:0] == last_next;
          session_match   <= synced && field[63:48] == session;
          state           <= MEASURE;
        end

        MEASURE: begin
          access_shape <= is_access && count_good && {1'b0, request_length} == access_length;
          state        <= CHECK;
        end

        CHECK:
          if (!header_good) state <= RESPOND;
          else if (is_sync && !sync_shape) begin
            reply_code <= CODE_BAD_REQUEST;
            transient  <= 1'b1;
            state      <= LAUNCH;
          end else if (is_sync && synced && stored_sync && repeats_last) begin
            transient    <= 1'b0;
            reply_length <= stored_length;
            state        <= RESPOND;
          end else if (is_sync) begin
            session         <= next_session;
            synced          <= 1'b1;
            last            <= sequence_number;
            last_next       <= sequence_number + 32'd1;
            stored_sync     <= 1'b1;
            stored_length   <= 10'd16;
            request_session <= next_session;
            reply_code      <= CODE_OK;
            transient       <= 1'b0;
            state           <= LAUNCH;
          end else if (access_shape) begin
            request_address <= 11'd12;
            read_left       <= 11'(count);
            read_stride     <= 1'b1;
            bad_op          <= 1'b0;
            state           <= SCAN;
          end else begin
            reply_code <= CODE_BAD_REQUEST;
            transient  <= 1'b1;
            state      <= LAUNCH;
          end

        // Every op is checked before anything runs
        SCAN: begin
          if (held_due && byte_held != OP_READ && byte_held != OP_WRITE && byte_held != OP_RMW)
            bad_op <= 1'b1;
          if (!reading) state <= JUDGE;
        end

        JUDGE:
          if (!bad_op && session_match && follows_last) begin
            access_index    <= '0;
            request_address <= 11'd12;
            read_left       <= 11'd12;
            read_stride     <= 1'b0;
            state           <= ENTRY;
          end else if (!bad_op && session_match && repeats_last) begin
            transient    <= 1'b0;
            reply_length <= stored_length;
            state        <= RESPOND;
          end else begin
            transient <= 1'b1;
            state     <= LAUNCH;
            if (bad_op) reply_code <= CODE_BAD_REQUEST;
            else if (!session_match) begin
              reply_code <= CODE_NOT_SYNCHRONIZED;
              if (not_synchronized_count != 16'hFFFF) not_synchronized_count <= not_synchronized_count + 16'd1;
            end else begin
              reply_code <= CODE_BAD_SEQUENCE;
              if (bad_sequence_count != 16'hFFFF) bad_sequence_count <= bad_sequence_count + 16'd1;
            end
          end

        // Accesses
        ENTRY:
          if (!reading) begin
            access_op           <= field[95:88];
            hub_request_write   <= field[95:88] == OP_WRITE;
            hub_request_rmw     <= field[95:88] == OP_RMW;
            hub_request_address <= field[79:64];
            hub_request_data    <= field[63:32];
            hub_request_mask    <= field[31:0];
            state               <= ISSUE;
          end

        ISSUE:
          if (!hub_busy) begin
            hub_request <= 1'b1;
            state       <= WAIT;
          end

        WAIT:
          if (hub_reply) begin
            access_code <= status_code(hub_reply_status);
            access_data <= hub_reply_status == STATUS_DONE && access_op != OP_WRITE ? hub_reply_data : 32'd0;
            finishing   <= hub_reply_status != STATUS_DONE || access_index == final_index;
            state       <= RECORD;
          end

        RECORD:
          if (write_left == 0) begin
            write_entry   <= 1'b1;
            write_index   <= '0;
            write_left    <= 5'd8;
            write_address <= 11'd12 + {2'd0, access_index, 3'd0};
            if (finishing) state <= FINISH;
            else begin
              access_index <= access_index + 6'd1;
              read_left    <= 11'd12;
              state        <= ENTRY;
            end
          end

        FINISH:
          if (write_left == 0) begin
            last          <= sequence_number;
            last_next     <= sequence_number + 32'd1;
            stored_sync   <= 1'b0;
            stored_length <= 10'd20 + {1'b0, access_index, 3'd0};
            reply_code    <= access_code;
            transient     <= 1'b0;
            state         <= LAUNCH;
          end

        // Header of the reply, 16 bytes for a SYNC reply and 12 for the rest
        LAUNCH: begin
          write_entry   <= 1'b0;
          write_index   <= '0;
          write_left    <= is_sync && reply_code == CODE_OK ? 5'd16 : 5'd12;
          write_address <= {transient, 10'd0};
          reply_length  <= transient ? 10'd12 : stored_length;
          state         <= WRITE_HEADER;
        end

        WRITE_HEADER:
          if (write_left == 0) state <= RESPOND;

        // Only a reply that was built goes out, a dropped request has none
        RESPOND: begin
          request_done <= 1'b1;
          reply_valid  <= header_good;
          state        <= RELEASE;
        end

        // The MAC drops request_valid one cycle after request_done at the latest
        RELEASE: state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    byte_held <= request_byte;

  // Bytes of an entry and of a header. The count is that of the entries
  // written, zero in a reply without entries.
  logic [7:0] entries;

  assign entries = is_access && !transient ? 8'(access_index) + 8'd1 : 8'd0;

  always_comb
    if (write_entry)
      case (write_index[2:0])
        3'd0:    write_byte = access_op;
        3'd1:    write_byte = access_code;
        3'd2:    write_byte = hub_request_address[15:8];
        3'd3:    write_byte = hub_request_address[7:0];
        3'd4:    write_byte = access_data[31:24];
        3'd5:    write_byte = access_data[23:16];
        3'd6:    write_byte = access_data[15:8];
        default: write_byte = access_data[7:0];
      endcase
    else
      case (write_index)
        4'd0:    write_byte = MAGIC[15:8];
        4'd1:    write_byte = MAGIC[7:0];
        4'd2:    write_byte = VERSION;
        4'd3:    write_byte = opcode | REPLY;
        4'd4:    write_byte = request_session[15:8];
        4'd5:    write_byte = request_session[7:0];
        4'd6:    write_byte = entries;
        4'd7:    write_byte = reply_code;
        4'd8:    write_byte = sequence_number[31:24];
        4'd9:    write_byte = sequence_number[23:16];
        4'd10:   write_byte = sequence_number[15:8];
        4'd11:   write_byte = sequence_number[7:0];
        4'd13:   write_byte = 8'(MAX_ACCESSES);
        default: write_byte = 8'd0;
      endcase

  // Reply buffer: the stored reply from 0, the other replies from 0x400
  logic [7:0] reply_memory [2048];

  always_ff @(posedge clk)
    if (write_left != 0) reply_memory[write_address] <= write_byte;

  always_ff @(posedge clk)
    reply_byte <= reply_memory[{transient, reply_address}];

  // SESSION and PROTOCOL_REJECTS, answered in the second cycle after the
  // strobe so that the address compare has a cycle of its own
  logic selected, selected_write, selected_rejects;

  always_ff @(posedge clk)
    if (rst) begin
      selected  <= 1'b0;
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      selected         <= reg_strobe && (reg_addr == 16'h040A || reg_addr == 16'h040B);
      selected_write   <= reg_write;
      selected_rejects <= reg_addr[0];

      reg_ack   <= selected;
      reg_error <= selected && selected_write;
      reg_rdata <= '0;
      if (selected && !selected_write)
        reg_rdata <= selected_rejects ? {not_synchronized_count, bad_sequence_count} : {15'd0, synced, session};
    end

endmodule
