package tlb_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int WALKERS = 8;
  localparam int CONTEXTS = 16;
  localparam int BANK_SETS = 128;
  localparam int WALK_CACHE_SETS = 256;
  localparam int REPLAY_SLOTS = 64;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MISALIGNED = 2'd1;
  localparam logic [1:0] STATUS_ABORTED = 2'd2;
  localparam logic [1:0] STATUS_BUS_ERROR = 2'd3;

  // page size
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  // fault cause
  localparam logic [1:0] CAUSE_NOT_PRESENT = 2'd0;
  localparam logic [1:0] CAUSE_NOT_READABLE = 2'd1;
  localparam logic [1:0] CAUSE_TABLE_AT_L3 = 2'd2;
  localparam logic [1:0] CAUSE_LEAF_AT_L0 = 2'd3;

  // software commands
  localparam logic [2:0] OP_INV_ALL = 3'd1;
  localparam logic [2:0] OP_INV_CTX = 3'd2;
  localparam logic [2:0] OP_INV_PAGE = 3'd3;
  localparam logic [2:0] OP_RESUME = 3'd4;
  localparam logic [2:0] OP_ABORT = 3'd5;

  // invalidation scope
  localparam logic [1:0] INV_ALL = 2'd0;
  localparam logic [1:0] INV_CTX = 2'd1;
  localparam logic [1:0] INV_PAGE = 2'd2;

  // request as it leaves a port, va is VA[47:6]
  typedef struct packed {
    logic [3:0] ctx;
    logic [15:0] ray;
    logic [41:0] va;
  } req_t;

  // request with its port, also the replay-queue entry (64 bits)
  typedef struct packed {
    logic [1:0] port;
    req_t req;
  } preq_t;

  // one translation, as filled into the main TLB and the micro-TLBs
  typedef struct packed {
    logic [3:0] ctx;
    logic [35:0] vpn;
    logic [27:0] ppn;
    logic [1:0] size;
    logic [1:0] perm;
  } xlate_t;

  // main-TLB entry as stored in a 128x64 way (64 bits)
  typedef struct packed {
    logic valid;
    logic [3:0] ctx;
    logic [26:0] tag;
    logic [27:0] ppn;
    logic [1:0] size;
    logic [1:0] perm;
  } entry_t;

  // response as loaded into a port output register
  typedef struct packed {
    logic [15:0] ray;
    logic [33:0] pa;
    logic [1:0] status;
  } rsp_t;

  // return item on the return path; fill asks the port to fill its micro-TLB
  typedef struct packed {
    rsp_t rsp;
    logic fill;
    xlate_t xlate;
  } ret_t;

  // invalidation command as broadcast to the units
  typedef struct packed {
    logic [1:0] scope;
    logic [3:0] ctx;
    logic [35:0] vpn;
  } inval_t;

  // does a translation of the given size cover vpn
  function automatic logic page_match(input logic [35:0] entry_vpn, input logic [1:0] size,
                                      input logic [35:0] vpn);
    logic [35:0] mask;
    mask = (size == SIZE_1G) ? {{18{1'b1}}, 18'd0} :
           (size == SIZE_2M) ? {{27{1'b1}}, 9'd0} :
           {36{1'b1}};
    return ((entry_vpn ^ vpn) & mask) == 36'd0;
  endfunction

  // physical address bits 39 to 6 of va under a translation
  function automatic logic [33:0] translate(input xlate_t x, input logic [41:0] va);
    logic [33:0] page_bits;
    logic [33:0] offset_bits;
    logic [33:0] mask;
    page_bits = {x.ppn, 6'd0};
    offset_bits = va[33:0];
    mask = (x.size == SIZE_1G) ? {{10{1'b1}}, 24'd0} :
           (x.size == SIZE_2M) ? {{19{1'b1}}, 15'd0} :
           {{28{1'b1}}, 6'd0};
    return (page_bits & mask) | (offset_bits & ~mask);
  endfunction

endpackage
