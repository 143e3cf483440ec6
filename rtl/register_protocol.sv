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

  typedef enum logic [3:0] {
    IDLE, HEADER, DECODE, CHECK, SCAN, JUDGE, ENTRY, ISSUE, WAIT, RECORD, FINISH, WRITE_HEADER,
    RESPOND, RELEASE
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
  logic        read_stride, byte_due;
  logic [95:0] field;

  logic        reading;
  assign reading = read_left != 0 || byte_due;

  // Request header
  logic        header_good;
  logic [7:0]  opcode;
  logic [15:0] request_session;
  logic [7:0]  count;
  logic [31:0] sequence_number;
  logic        length_good;
  logic        bad_op;

  // Access in progress
  logic [5:0]  access_index;
  logic [7:0]  access_op;
  logic [7:0]  access_code;
  logic [31:0] access_data;

  // Reply writer, shared by entries and headers
  logic [127:0] write_shift;
  logic [4:0]   write_left;
  logic [10:0]  write_address;
  logic         transient;

  logic [15:0] next_session;
  assign next_session = session == 16'hFFFF ? 16'd1 : session + 16'd1;

  // Request and reply
  always_ff @(posedge clk)
    if (rst) begin
      state              <= IDLE;
      synced             <= 1'b0;
      last               <= '0;
      last_next          <= 32'd1;
      stored_sync        <= 1'b0;
      stored_length      <= '0;
      bad_sequence_count     <= '0;
      not_synchronized_count <= '0;
      request_address    <= '0;
      request_done       <= 1'b0;
      read_left          <= '0;
      byte_due           <= 1'b0;
      reply_valid        <= 1'b0;
      reply_length       <= '0;
      transient          <= 1'b0;
      hub_request        <= 1'b0;
      write_left         <= '0;
    end else begin
      request_done <= 1'b0;
      hub_request  <= 1'b0;

      if (reply_sent) reply_valid <= 1'b0;

      // Fetch one byte per cycle, the byte arriving in the next cycle
      byte_due <= read_left != 0;
      if (read_left != 0) begin
        read_left       <= read_left - 11'd1;
        request_address <= request_address + (read_stride ? 11'd12 : 11'd1);
      end
      if (byte_due) field <= {field[87:0], request_byte};

      // Write one reply byte per cycle
      if (write_left != 0) begin
        write_left    <= write_left - 5'd1;
        write_address <= write_address + 11'd1;
        write_shift   <= {write_shift[119:0], 8'd0};
      end

      case (state)
        IDLE:
          if (request_valid && !reply_valid) begin
            reply_mac  <= request_mac;
            reply_ip   <= request_ip;
            reply_port <= request_port;
            header_good <= 1'b0;
            if (request_length < 11'd12) state <= RESPOND;
            else begin
              request_address <= '0;
              read_left       <= 11'd12;
              read_stride     <= 1'b0;
              state           <= HEADER;
            end
          end

        HEADER:
          if (!reading) state <= DECODE;

        DECODE: begin
          header_good     <= field[95:80] == MAGIC && field[79:72] == VERSION && !field[71];
          opcode          <= field[71:64];
          request_session <= field[63:48];
          count           <= field[47:40];
          sequence_number <= field[31:0];
          length_good     <= 12'(request_length) == 12'd12 + 12'(field[47:40]) * 12'd12;
          state           <= CHECK;
        end

        CHECK:
          if (!header_good) state <= RESPOND;
          else if (opcode == SYNC) begin
            if (count != 0 || request_length != 11'd12) begin
              write_shift <= {MAGIC, VERSION, opcode | REPLY, request_session, 8'd0, CODE_BAD_REQUEST,
                              sequence_number, 32'd0};
              write_left  <= 5'd12;
              write_address <= 11'h400;
              transient   <= 1'b1;
              reply_length <= 10'd12;
              state       <= WRITE_HEADER;
            end else if (synced && stored_sync && last == sequence_number) begin
              transient    <= 1'b0;
              reply_length <= stored_length;
              state        <= RESPOND;
            end else begin
              session       <= next_session;
              synced        <= 1'b1;
              last          <= sequence_number;
              last_next     <= sequence_number + 32'd1;
              stored_sync   <= 1'b1;
              stored_length <= 10'd16;
              write_shift   <= {MAGIC, VERSION, SYNC | REPLY, next_session, 8'd0, CODE_OK, sequence_number,
                                16'(MAX_ACCESSES), 16'd0};
              write_left    <= 5'd16;
              write_address <= 11'h000;
              transient     <= 1'b0;
              reply_length  <= 10'd16;
              state         <= WRITE_HEADER;
            end
          end else if (opcode == ACCESS && count != 0 && count <= 8'(MAX_ACCESSES) && length_good) begin
            request_address <= 11'd12;
            read_left       <= 11'(count);
            read_stride     <= 1'b1;
            bad_op          <= 1'b0;
            state           <= SCAN;
          end else begin
            write_shift   <= {MAGIC, VERSION, opcode | REPLY, request_session, 8'd0, CODE_BAD_REQUEST,
                              sequence_number, 32'd0};
            write_left    <= 5'd12;
            write_address <= 11'h400;
            transient     <= 1'b1;
            reply_length  <= 10'd12;
            state         <= WRITE_HEADER;
          end

        // Every op is checked before anything runs
        SCAN: begin
          if (byte_due && request_byte != OP_READ && request_byte != OP_WRITE && request_byte != OP_RMW)
            bad_op <= 1'b1;
          if (!reading) state <= JUDGE;
        end

        JUDGE:
          if (!bad_op && synced && request_session == session && sequence_number == last_next) begin
            access_index    <= '0;
            request_address <= 11'd12;
            read_left       <= 11'd12;
            read_stride     <= 1'b0;
            state           <= ENTRY;
          end else if (!bad_op && synced && request_session == session && sequence_number == last) begin
            transient    <= 1'b0;
            reply_length <= stored_length;
            state        <= RESPOND;
          end else begin
            write_shift   <= {MAGIC, VERSION, ACCESS | REPLY, request_session, 8'd0, CODE_BAD_SEQUENCE,
                              sequence_number, 32'd0};
            write_left    <= 5'd12;
            write_address <= 11'h400;
            transient     <= 1'b1;
            reply_length  <= 10'd12;
            state         <= WRITE_HEADER;
            if (bad_op) write_shift[71:64] <= CODE_BAD_REQUEST;
            else if (!synced || request_session != session) begin
              write_shift[71:64] <= CODE_NOT_SYNCHRONIZED;
              if (not_synchronized_count != 16'hFFFF) not_synchronized_count <= not_synchronized_count + 16'd1;
            end else if (bad_sequence_count != 16'hFFFF) bad_sequence_count <= bad_sequence_count + 16'd1;
          end

        // Accesses
        ENTRY:
          if (!reading) begin
            access_op         <= field[95:88];
            hub_request_write <= field[95:88] == OP_WRITE;
            hub_request_rmw   <= field[95:88] == OP_RMW;
            hub_request_address <= field[79:64];
            hub_request_data  <= field[63:32];
            hub_request_mask  <= field[31:0];
            state             <= ISSUE;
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
            state       <= RECORD;
          end

        RECORD:
          if (write_left == 0) begin
            write_shift   <= {access_op, access_code, hub_request_address, access_data, 64'd0};
            write_left    <= 5'd8;
            write_address <= 11'd12 + {2'd0, access_index, 3'd0};
            if (access_code != CODE_OK || 8'(access_index) == count - 8'd1) state <= FINISH;
            else begin
              access_index    <= access_index + 6'd1;
              read_left       <= 11'd12;
              state           <= ENTRY;
            end
          end

        FINISH:
          if (write_left == 0) begin
            last          <= sequence_number;
            last_next     <= sequence_number + 32'd1;
            stored_sync   <= 1'b0;
            stored_length <= 10'd20 + {1'b0, access_index, 3'd0};
            write_shift   <= {MAGIC, VERSION, ACCESS | REPLY, request_session, 7'(access_index) + 8'd1,
                              access_code, sequence_number, 32'd0};
            write_left    <= 5'd12;
            write_address <= 11'h000;
            transient     <= 1'b0;
            reply_length  <= 10'd20 + {1'b0, access_index, 3'd0};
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

  // Reply buffer: the stored reply from 0, the other replies from 0x400
  logic [7:0] reply_memory [2048];

  always_ff @(posedge clk)
    if (write_left != 0) reply_memory[write_address] <= write_shift[127:120];

  always_ff @(posedge clk)
    reply_byte <= reply_memory[{transient, reply_address}];

  // SESSION and PROTOCOL_REJECTS
  logic own;

  assign own = reg_addr == 16'h040A || reg_addr == 16'h040B;

  always_ff @(posedge clk)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_strobe && own;
      reg_error <= reg_strobe && own && reg_write;
      reg_rdata <= '0;
      if (reg_strobe && own && !reg_write)
        reg_rdata <= reg_addr[0] ? {not_synchronized_count, bad_sequence_count} : {15'd0, synced, session};
    end

endmodule
