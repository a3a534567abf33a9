package atu_tb_pkg;

  // response status
  localparam int STATUS_OK = 0;
  localparam int STATUS_PAGE_FAULT = 1;
  localparam int STATUS_BUS_ERROR = 2;
  localparam int STATUS_PERMISSION_FAULT = 3;
  localparam int STATUS_LENGTH_FAULT = 4;
  localparam int STATUS_FENCED = 5;
  localparam int STATUS_INVALIDATED = 6;

  // configuration packets
  localparam logic [3:0] PACKET_SET_CONTEXT_BASE = 4'd1;
  localparam logic [3:0] PACKET_INVALIDATE = 4'd2;
  localparam logic [3:0] PACKET_CLEAR_FENCE = 4'd3;
  localparam logic [1:0] ACK_DONE = 2'd0;
  localparam logic [1:0] ACK_MALFORMED = 2'd1;
  localparam logic [1:0] ACK_NOT_FOUND = 2'd2;

  // case file commands, as model/gen_cases.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_REQUEST = 8'h01;
  localparam logic [7:0] OP_CONFIG = 8'h02;
  localparam logic [7:0] OP_MEMORY = 8'h03;
  localparam logic [7:0] OP_ATTRIBUTE = 8'h04;
  localparam logic [7:0] OP_HOLD = 8'h05;
  localparam logic [7:0] OP_RELEASE = 8'h06;
  localparam logic [7:0] OP_WAIT_READ = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_SYNC = 8'h09;
  localparam logic [7:0] OP_READS = 8'h0A;
  localparam logic [7:0] OP_WAIT_ACKS = 8'h0B;
  localparam logic [7:0] OP_WAIT_RESPONSES = 8'h0C;
  localparam logic [7:0] OP_RESPONSE_READY = 8'h0D;
  localparam logic [7:0] OP_ACK_READY = 8'h0E;
  localparam logic [7:0] OP_LATENCY = 8'h0F;
  localparam logic [7:0] OP_NOTE = 8'h10;
  localparam logic [7:0] OP_WAIT_ISSUED = 8'h11;
  localparam logic [7:0] OP_CHECK_READY = 8'h12;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // req_ready of an idle stream over a window
  localparam int READY_ALTERNATES = 0;
  localparam int READY_STAYS_LOW = 1;

  // latency bounds on a response
  localparam int BOUND_NONE = 0;
  localparam int BOUND_ACCEPT = 1;
  localparam int BOUND_OLDEST = 2;
  localparam int BOUND_RELEASE = 3;

  // read data attributes of a beat
  localparam int ATTRIBUTE_OKAY = 0;
  localparam int ATTRIBUTE_EXOKAY = 1;
  localparam int ATTRIBUTE_SLVERR = 2;
  localparam int ATTRIBUTE_DECERR = 3;
  localparam int ATTRIBUTE_LAST_LOW = 4;

  typedef struct {
    logic [95:0] header;
    logic [7:0] allowed;
    logic [39:0] pa;
    logic [39:0] pa_alt;
    int bound;
    int bound_kind;
    int gap;
    int removed_by;
    int line;
    longint accepted;
    int bank;
  } request_t;

  typedef struct {
    logic [63:0] beat;
    logic last;
    logic [15:0] ack;
    logic [7:0] ack_allowed;
    int gap;
    int line;
    int index;
    longint accepted;
  } packet_t;

  typedef struct {
    logic [2:0] id;
    logic [39:0] address;
    logic [127:0] data;
    logic [1:0] resp;
    logic last;
    longint ready_at;
    logic held;
    logic released;
  } read_t;

  function automatic logic [10:0] page_hash(logic [7:0] ctx, logic [35:0] vpn);
    return vpn[10:0] ^ vpn[21:11] ^ {3'd0, ctx};
  endfunction

  function automatic int bank_of(logic [7:0] ctx, logic [35:0] vpn);
    logic [10:0] x;
    x = page_hash(ctx, vpn);
    return int'(x[2:0]);
  endfunction

  function automatic logic [35:0] page_for(logic [7:0] ctx, int bank, int set_index, logic [13:0] high);
    logic [10:0] low;
    low = {set_index[7:0], bank[2:0]} ^ {3'd0, ctx};
    return {high, 11'd0, low};
  endfunction

  function automatic logic [95:0] request_header(logic [35:0] vpn, logic [11:0] offset, logic [7:0] ctx,
                                                 logic [19:0] tag, logic [3:0] op, logic [15:0] length);
    return {length, op, tag, ctx, vpn, offset};
  endfunction

  function automatic logic [63:0] table_entry(logic [27:0] ppn, logic [3:0] perm);
    return {24'd0, ppn, 7'd0, perm, 1'b1};
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_PAGE_FAULT: return "PAGE_FAULT";
      STATUS_BUS_ERROR: return "BUS_ERROR";
      STATUS_PERMISSION_FAULT: return "PERMISSION_FAULT";
      STATUS_LENGTH_FAULT: return "LENGTH_FAULT";
      STATUS_FENCED: return "FENCED";
      STATUS_INVALIDATED: return "INVALIDATED";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

endpackage
