// ===========================================================================
// umq_slice_engine.sv  Walk pipeline, contexts and trie memories
// ===========================================================================

module umq_slice_engine #(
  parameter int WALKS = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        head_valid,
  input  logic [95:0] head_data,
  input  logic [3:0]  head_index,
  output logic        head_advance,
  output logic        head_retire,
  output logic [3:0]  read_index,
  input  logic [95:0] read_data,

  input  logic        cmt_valid,
  input  logic        cmt_commit,
  input  logic        cfg_enable,

  output logic        rsp_valid,
  output logic [2:0]  rsp_kind,
  output logic [23:0] rsp_stamp,
  output logic [11:0] rsp_src,
  output logic [23:0] rsp_handle,
  output logic [15:0] rsp_len,
  output logic        rsp_any,
  output logic        rsp_second,

  output logic        sts_oldest_valid,
  output logic [23:0] sts_oldest_stamp,
  output logic [8:0]  sts_count,

  output logic        busy
);

  localparam int CW = $clog2(WALKS);

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------

  localparam logic [2:0] REQ_INSERT  = 3'd0;
  localparam logic [2:0] REQ_RECEIVE = 3'd1;
  localparam logic [2:0] REQ_ANY     = 3'd2;
  localparam logic [2:0] REQ_CANCEL  = 3'd3;
  localparam logic [2:0] REQ_SPILL   = 3'd4;

  localparam logic [2:0] PASS_WALK    = 3'd1;
  localparam logic [2:0] PASS_PROBE   = 3'd2;
  localparam logic [2:0] PASS_REWRITE = 3'd3;
  localparam logic [2:0] PASS_INSERT  = 3'd4;
  localparam logic [2:0] PASS_FIX     = 3'd5;

  localparam logic [2:0] WALK_INSERT  = 3'd0;
  localparam logic [2:0] WALK_RECEIVE = 3'd1;
  localparam logic [2:0] WALK_ANY     = 3'd2;
  localparam logic [2:0] WALK_CANCEL  = 3'd3;
  localparam logic [2:0] WALK_SPILL   = 3'd4;
  localparam logic [2:0] WALK_FINAL   = 3'd5;
  localparam logic [2:0] WALK_NONE    = 3'd6;
  localparam logic [2:0] WALK_SECOND  = 3'd7;

  localparam logic [1:0] MODE_INSERT  = 2'd1;
  localparam logic [1:0] MODE_REMOVE  = 2'd2;
  localparam logic [1:0] MODE_FIX     = 2'd3;

  localparam logic [2:0] KIND_STORED    = 3'd0;
  localparam logic [2:0] KIND_REFUSED   = 3'd1;
  localparam logic [2:0] KIND_MATCHED   = 3'd2;
  localparam logic [2:0] KIND_NO_MATCH  = 3'd3;
  localparam logic [2:0] KIND_CANCELLED = 3'd4;
  localparam logic [2:0] KIND_NOT_FOUND = 3'd5;
  localparam logic [2:0] KIND_SPILLED   = 3'd6;
  localparam logic [2:0] KIND_ERROR     = 3'd7;

  // ------------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [3:0]  index;
    logic [23:0] stamp;
  } oldest_t;

  typedef struct packed {
    logic        active;
    logic [7:0]  entry;
    logic        set_next;
    logic [8:0]  next;
    logic        set_back;
    logic [8:0]  back;
    logic        set_tail;
    logic [7:0]  tail;
  } fix_t;

  // What a context keeps for the passes after its walk. The HDR fixes are
  // rebuilt from three entry links: the tail (insert), the successor and
  // the old head's tail (removal), or the neighbours (cancel inside a chain).
  typedef struct packed {
    logic [1:0]        mode;
    logic              two_passes;
    logic [4:0]        changes;
    logic [4:1][5:0]   node;
    logic [4:1][3:0]   child;
    oldest_t [4:1]     renewed;
    logic [23:0]       stamp;
    logic [2:0]        new_from;
    logic              chain;
    logic [7:0]        entry;
    logic [7:0]        head;
    logic [7:0]        link1;
    logic              link1_valid;
    logic [7:0]        link2;
    logic              link2_valid;
    logic              link1_head;
  } context_t;

  typedef struct packed {
    logic              valid;
    logic [2:0]        pass;
    logic [2:0]        op;
    logic              wild;
    logic [4:1]        level_wild;
    logic              offer;
    logic              refresh;
    logic              at_successor;
    logic [7:0]        successor;
    logic              any_source;
    logic [2:0]        none_kind;
    logic              second;
    logic              last;
    logic              installed;
    logic [CW-1:0]     context_index;
    logic [3:0]        queue_index;
    logic [8:0]        source;
    logic [15:0]       tag;
    logic [15:0]       len;
    logic [23:0]       stamp;
    logic [11:0]       request_src;
    logic [23:0]       request_handle;
    logic [15:0]       request_len;
    logic              miss;
    logic [2:0]        miss_level;
    logic [4:1][5:0]   node;
    logic [4:1][3:0]   child;
    logic [4:1]        only;
    logic [4:1]        on_oldest;
    oldest_t [7:0]     part_a;
    oldest_t [1:0]     part_b;
    oldest_t [4:1]     runner;
    logic              found;
    logic [7:0]        head;
    logic [23:0]       head_stamp;
    logic              refused;
    logic [2:0]        new_from;
    logic              chain;
    logic [7:0]        entry;
    logic              remove;
    logic              hold;
    logic              middle;
    logic [7:0]        link1;
    logic              link1_valid;
    logic [7:0]        link2;
    logic              link2_valid;
    logic [23:0]       next_stamp;
    oldest_t [4:1]     renewed;
    context_t          desc;
  } stage_t;


  // ------------------------------------------------------------------------
  // Field helpers
  // ------------------------------------------------------------------------

  // a is older than b; only the sign of the difference is used, since two
  // live stamps are never equal outside a count load
  function automatic logic older(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return ~difference[23];
  endfunction

  function automatic oldest_t pick(input oldest_t a, input oldest_t b);
    return (b.valid & (~a.valid | older(b.stamp, a.stamp))) ? b : a;
  endfunction

  // Four-way pick with the six compares side by side, so that it costs one
  // compare and a one-hot select.
  function automatic oldest_t pick4(input oldest_t a, input oldest_t b, input oldest_t c, input oldest_t d);
    logic ab, ac, ad, bc, bd, cd;
    oldest_t result;
    ab = a.valid & (~b.valid | older(a.stamp, b.stamp));
    ac = a.valid & (~c.valid | older(a.stamp, c.stamp));
    ad = a.valid & (~d.valid | older(a.stamp, d.stamp));
    bc = b.valid & (~c.valid | older(b.stamp, c.stamp));
    bd = b.valid & (~d.valid | older(b.stamp, d.stamp));
    cd = c.valid & (~d.valid | older(c.stamp, d.stamp));
    result = '0;
    if (ab & ac & ad) begin
      result = a;
    end
    if (b.valid & ~ab & bc & bd) begin
      result = b;
    end
    if (c.valid & ~ac & ~bc & cd) begin
      result = c;
    end
    if (d.valid & ~ad & ~bd & ~cd) begin
      result = d;
    end
    return result;
  endfunction

  function automatic int node_base(input logic [3:0] child);
    return child[3] ? (256 + 31 * int'(child[2:0])) : (31 * int'(child[2:0]));
  endfunction

  function automatic logic [30:0] node_field(input logic [511:0] word, input logic [3:0] child);
    logic [30:0] field;
    field = '0;
    for (int i = 0; i < 16; i++) begin
      if (child == 4'(i)) begin
        field = word[node_base(4'(i)) +: 31];
      end
    end
    return field;
  endfunction

  function automatic logic [15:0] node_valids(input logic [511:0] word);
    logic [15:0] valids;
    for (int i = 0; i < 16; i++) begin
      valids[i] = word[node_base(4'(i)) + 30];
    end
    return valids;
  endfunction

  function automatic logic [511:0] node_put(input logic [511:0] base, input logic [3:0] child,
                                           input logic [30:0] field, input logic [3:0] oldest);
    logic [511:0] word;
    word = base;
    for (int i = 0; i < 16; i++) begin
      if (child == 4'(i)) begin
        word[node_base(4'(i)) +: 31] = field;
      end
    end
    word[507:504] = oldest;
    return word;
  endfunction

  function automatic logic [511:0] leaf_put(input logic [511:0] base, input logic [3:0] child,
                                           input logic [31:0] field);
    logic [511:0] word;
    word = base;
    for (int i = 0; i < 16; i++) begin
      if (child == 4'(i)) begin
        word[32*i +: 32] = field;
      end
    end
    return word;
  endfunction

  function automatic logic [255:0] source_put(input logic [255:0] base, input logic [2:0] child,
                                             input logic [30:0] field);
    logic [255:0] word;
    word = base;
    for (int i = 0; i < 8; i++) begin
      if (child == 3'(i)) begin
        word[31*i +: 31] = field;
      end
    end
    return word;
  endfunction

  function automatic logic [127:0] fix_apply(input logic [127:0] entry, input fix_t fix);
    logic [127:0] word;
    word = entry;
    if (fix.set_next) begin
      word[100:92] = fix.next;
    end
    if (fix.set_back) begin
      word[109:101] = fix.back;
    end
    if (fix.set_tail) begin
      word[117:110] = fix.tail;
    end
    return word;
  endfunction

  function automatic fix_t fix_of(input context_t d, input logic second);
    fix_t fix;
    fix = '0;
    case (d.mode)
      MODE_INSERT: begin
        if (!second) begin
          fix.active   = d.chain;
          fix.entry    = d.link1;
          fix.set_next = 1'b1;
          fix.next     = {1'b1, d.entry};
          fix.set_tail = d.link1_head;
          fix.tail     = d.entry;
        end else begin
          fix.active   = 1'b1;
          fix.entry    = d.head;
          fix.set_tail = 1'b1;
          fix.tail     = d.entry;
        end
      end
      MODE_REMOVE: begin
        fix.active   = d.link1_valid;
        fix.entry    = d.link1;
        fix.set_back = 1'b1;
        fix.back     = 9'd0;
        fix.set_tail = 1'b1;
        fix.tail     = d.link2;
      end
      default: begin
        if (!second) begin
          fix.active   = 1'b1;
          fix.entry    = d.link1;
          fix.set_next = 1'b1;
          fix.next     = {d.link2_valid, d.link2};
          fix.set_tail = ~d.link2_valid & d.link1_head;
          fix.tail     = d.link1;
        end else if (d.link2_valid) begin
          fix.active   = 1'b1;
          fix.entry    = d.link2;
          fix.set_back = 1'b1;
          fix.back     = {1'b1, d.link1};
        end else begin
          fix.active   = 1'b1;
          fix.entry    = d.head;
          fix.set_tail = 1'b1;
          fix.tail     = d.link1;
        end
      end
    endcase
    return fix;
  endfunction


  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------

  logic         source_ce;
  logic         source_we;
  logic [5:0]   source_addr;
  logic [255:0] source_wdata;
  logic [255:0] source_rdata;

  logic [4:1]         level_ce;
  logic [4:1]         level_we;
  logic [4:1][5:0]    level_addr;
  logic [4:1][511:0]  level_wdata;
  logic [4:1][511:0]  level_rdata;

  logic         header_ce;
  logic         header_we;
  logic [7:0]   header_addr;
  logic [127:0] header_wdata;
  logic [127:0] header_rdata;

  umq_sram_64x256 u_source (
    .clk   (clk),
    .ce    (source_ce),
    .we    (source_we),
    .addr  (source_addr),
    .wdata (source_wdata),
    .rdata (source_rdata)
  );

  for (genvar level = 1; level <= 4; level++) begin : g_level
    umq_sram_64x256 u_low (
      .clk   (clk),
      .ce    (level_ce[level]),
      .we    (level_we[level]),
      .addr  (level_addr[level]),
      .wdata (level_wdata[level][255:0]),
      .rdata (level_rdata[level][255:0])
    );
    umq_sram_64x256 u_high (
      .clk   (clk),
      .ce    (level_ce[level]),
      .we    (level_we[level]),
      .addr  (level_addr[level]),
      .wdata (level_wdata[level][511:256]),
      .rdata (level_rdata[level][511:256])
    );
  end

  umq_sram_256x128 u_header (
    .clk   (clk),
    .ce    (header_ce),
    .we    (header_we),
    .addr  (header_addr),
    .wdata (header_wdata),
    .rdata (header_rdata)
  );

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // Packed, so that the stages are plain registers to every tool, not a
  // ten-entry memory read at fixed indices.
  stage_t [10:1] s;
  stage_t [10:1] n;

  logic [WALKS-1:0]  context_used;
  logic [WALKS-1:0]  context_lock;
  logic [WALKS-1:0]  context_insert;

  // Read through a copy widened to the index range, so that an index past
  // the last context reads 0 rather than an unknown value
  logic [2**CW-1:0]  context_insert_wide;
  logic              finish_insert;

  assign context_insert_wide = (2**CW)'(context_insert);
  assign finish_insert       = context_insert_wide[s[7].context_index];
  logic [WALKS-1:0][8:0] context_source;

  // Passes waiting to issue, in walk order, and the held any-source candidate
  localparam int QUEUE = 8;
  context_t [QUEUE-1:0]       queue_desc;
  logic [QUEUE-1:0][CW-1:0]   queue_context;
  logic [QUEUE-1:0][8:0]      queue_source;
  logic [2:0]        queue_write;
  logic [2:0]        queue_read;
  logic [3:0]        queue_count;
  logic              queue_second;

  // A committed candidate's entry and emptied nodes stay taken until the
  // next any-source request reaches stage 7.
  logic              taken_valid;
  logic [7:0]        taken_entry;
  logic [4:1][5:0]   taken_node;
  logic [4:1]        taken_level;

  logic              hold_valid;
  logic              hold_ready;
  logic              hold_commit;
  logic              hold_installed;
  logic              install_clean;
  context_t          hold_desc;
  logic [CW-1:0]     hold_context;
  logic [8:0]        hold_source;

  // A candidate that lost stays the slice's oldest header until an
  // operation on its source or another search starts, so the next
  // any-source request can answer it again without a walk.
  logic              cache_valid;
  logic              hold_oldest;
  logic [75:0]       hold_reply;

  // Two offers. While A, the held candidate, waits for its verdict, the
  // next any-source any-tag request R is answered with B, the oldest header
  // other than A, and B is held in the second hold register.
  logic              branch_valid;
  logic [2:0]        branch;
  logic              two_offer;
  logic              offer_passed;
  logic              offer_decided;
  logic              offer_commit;
  logic              second_valid;
  logic              second_drop;
  context_t          second_desc;
  logic [CW-1:0]     second_context;
  logic [8:0]        second_source;
  logic              promote_due;
  logic              refresh_due;
  logic              insert_wait;
  logic              verdict_take;
  logic [3:0]        hold_age;

  logic [63:0][15:0] leaf_valid;
  logic [63:0][3:0]  leaf_oldest;

  logic [4:1][63:0] level_free;
  logic [255:0]     header_free;
  logic [8:0]       live_count;

  // Macros that the pass issued in the last cycle uses in its second cycle
  // (bit 0 SRC, 1 to 4 T1 to T4, 5 HDR)
  logic [5:0]   issued_second;
  logic         retry_wait;
  logic [8:0]   retry_source;

  logic [1:0]   search_state;
  logic [5:0]   search_node;
  logic [2:0]   search_child;
  logic         best_valid;
  logic [8:0]   best_source;
  logic [23:0]  best_stamp;

  localparam logic [1:0] SEARCH_IDLE  = 2'd0;
  localparam logic [1:0] SEARCH_PROBE = 2'd1;
  localparam logic [1:0] SEARCH_DRAIN = 2'd2;

  // One entry per any-source request awaiting its verdict, at most one
  // for each of the spine's sixteen credits
  logic [15:0]        verdict_candidate;
  logic [15:0]        verdict_decided;
  logic [15:0]        verdict_commit;
  logic [3:0]         verdict_write;
  logic [3:0]         verdict_read;
  logic [3:0]         verdict_mark;
  logic [4:0]         verdict_count;

  logic         report_valid;
  logic [23:0]  report_stamp;
  logic         pending_valid;
  logic [23:0]  pending_stamp;
  logic [CW:0]  insert_count;
  logic [1:0]   linger;
  logic         busy_now;

  // ------------------------------------------------------------------------
  // Root
  // ------------------------------------------------------------------------

  logic         root_write;
  logic [5:0]   root_write_node;
  logic [7:0]   root_write_valid;
  logic [191:0] root_write_stamp;
  // Stage 2 results
  logic         abort;
  logic [30:0]  source_field;
  logic         source_trusted;

  logic [63:0]  root_valid;
  logic         root_oldest_valid;
  logic [5:0]   root_oldest_node;
  logic [2:0]   root_oldest_child;
  logic [23:0]  root_oldest_stamp;
  logic         root_idle;
  logic         root_silent;
  logic         root_shadow;
  logic         root_install;
  logic         root_shadow_ready;
  logic         root_masked_valid;
  logic [5:0]   root_masked_node;
  logic [2:0]   root_masked_child;
  logic [23:0]  root_masked_stamp;

  umq_slice_root u_root (
    .clk               (clk),
    .rst               (rst),
    .write_valid       (root_write),
    .write_silent      (root_silent),
    .write_shadow      (root_shadow),
    .mask_keep         ((hold_valid & hold_oldest) | cache_valid),
    .write_node        (root_write_node),
    .write_child       (s[2].source[2:0]),
    .write_child_valid (root_write_valid),
    .write_child_stamp (root_write_stamp),
    .node_valid        (root_valid),
    .oldest_valid      (root_oldest_valid),
    .oldest_node       (root_oldest_node),
    .oldest_child      (root_oldest_child),
    .oldest_stamp      (root_oldest_stamp),
    .idle              (root_idle),
    .install           (root_install),
    .install_valid     (hold_desc.renewed[1].valid),
    .install_stamp     (hold_desc.renewed[1].stamp),
    .shadow_ready      (root_shadow_ready),
    .masked_valid      (root_masked_valid),
    .masked_node       (root_masked_node),
    .masked_child      (root_masked_child),
    .masked_stamp      (root_masked_stamp)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (root_shadow) begin
        root_write_valid[i]          = source_trusted & source_rdata[31*i + 30] & (s[2].source[2:0] != 3'(i));
        root_write_stamp[i*24 +: 24] = source_rdata[31*i +: 24];
      end else begin
        root_write_valid[i]          = source_wdata[31*i + 30];
        root_write_stamp[i*24 +: 24] = source_wdata[31*i +: 24];
      end
    end
  end

  // The committed rewrite's SRC write is silent when its outcome was
  // installed from the shadow and no other SRC write came in between.
  // An any-source walk sends its SRC word, without its own child, to the
  // root as a shadow write, so that its commit can be installed at once.
  assign root_write      = s[2].valid
                         & (((s[2].pass == PASS_REWRITE) & s[2].desc.changes[0])
                          | ((s[2].pass == PASS_INSERT) & (s[2].desc.new_from == 3'd1)));
  assign root_write_node = s[2].source[8:3];
  assign root_shadow     = s[2].valid & (s[2].pass == PASS_WALK)
                         & ((s[2].op == WALK_ANY) | (s[2].op == WALK_FINAL)) & ~abort & ~s[2].miss;
  assign root_silent     = s[2].installed & install_clean;

  // ------------------------------------------------------------------------
  // Free lists
  // ------------------------------------------------------------------------

  logic [4:1]       level_any;
  logic [4:1][5:0]  level_first;
  logic             header_any;
  logic [7:0]       header_first;

  for (genvar level = 1; level <= 4; level++) begin : g_free
    umq_slice_first #(.N(64)) u_first (
      .bits  (level_free[level]),
      .found (level_any[level]),
      .index (level_first[level])
    );
  end

  umq_slice_first #(.N(256)) u_header_first (
    .bits  (header_free),
    .found (header_any),
    .index (header_first)
  );

  // ------------------------------------------------------------------------
  // Runner-up trees, beside the walk
  // ------------------------------------------------------------------------

  // Level L's children are paired in its data stage (L+2), where the read
  // data leaves time for one compare; the eight pairs are reduced to two in
  // the next stage and to one in the stage after.
  logic [4:1][15:0]  runner_valid;
  logic [4:1][383:0] runner_stamp;

  always_comb begin
    runner_valid = '0;
    runner_stamp = '0;
    for (int level = 1; level <= 3; level++) begin
      logic [3:0] child;
      child = (s[level + 2].wild | s[level + 2].level_wild[level]) ? level_rdata[level][507:504]
                                                              : s[level + 2].tag[4*(4-level) +: 4];
      if (s[level + 2].valid & ~s[level + 2].miss) begin
        runner_valid[level] = node_valids(level_rdata[level]) & ~(16'd1 << child);
      end
      for (int i = 0; i < 16; i++) begin
        runner_stamp[level][24*i +: 24] = level_rdata[level][node_base(4'(i)) +: 24];
      end
    end
    if (s[6].valid & ~s[6].miss) begin
      runner_valid[4] = leaf_valid[s[6].node[4]]
                      & ~(16'd1 << ((s[6].wild | s[6].level_wild[4]) ? leaf_oldest[s[6].node[4]] : s[6].tag[3:0]));
    end
    for (int i = 0; i < 16; i++) begin
      runner_stamp[4][24*i +: 24] = level_rdata[4][32*i +: 24];
    end
  end

  function automatic oldest_t child_of(input logic [15:0] valid, input logic [383:0] stamp, input int i);
    oldest_t result;
    result.valid = valid[i];
    result.index = 4'(i);
    result.stamp = stamp[24*i +: 24];
    return result;
  endfunction

  oldest_t [4:1][7:0] runner_pairs;
  always_comb begin
    for (int level = 1; level <= 4; level++) begin
      for (int i = 0; i < 8; i++) begin
        runner_pairs[level][i] = pick(child_of(runner_valid[level], runner_stamp[level], 2*i),
                                      child_of(runner_valid[level], runner_stamp[level], 2*i+1));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Locks and hazards
  // ------------------------------------------------------------------------

  logic [2:0]  head_op;
  logic        head_any_tag;
  logic [11:0] head_src;
  logic [15:0] head_tag;
  logic [15:0] head_len;
  logic [23:0] head_stamp;
  logic [8:0]  head_source;

  assign head_op      = head_data[95:93];
  assign head_any_tag = head_data[92];
  assign head_src     = head_data[91:80];
  assign head_tag     = head_data[79:64];
  assign head_len     = head_data[39:24];
  assign head_stamp   = head_data[23:0];
  assign head_source  = head_src[11:3];

  logic        head_locked;
  logic        retry_locked;
  logic        check_locked;
  logic        context_free_any;
  logic [CW-1:0] context_free;
  logic        root_settled;
  logic        pipeline_empty;
  logic        replies_due;
  logic        any_in_flight;
  logic        probes_in_flight;

  umq_slice_first #(.N(WALKS)) u_context_free (
    .bits  (~context_used),
    .found (context_free_any),
    .index (context_free)
  );

  always_comb begin
    head_locked  = 1'b0;
    retry_locked = 1'b0;
    check_locked = 1'b0;
    for (int i = 0; i < WALKS; i++) begin
      if (context_lock[i] & (context_source[i] == head_source)) begin
        head_locked = 1'b1;
      end
      if (context_lock[i] & (context_source[i] == retry_source)) begin
        retry_locked = 1'b1;
      end
      // The second offer may lie in the held candidate's own source.
      if (context_lock[i] & (context_source[i] == s[2].source) & (CW'(i) != s[2].context_index)
          & ~(s[2].offer & hold_valid & (CW'(i) == hold_context))) begin
        check_locked = 1'b1;
      end
    end
    // A last pass issued in the cycle after the walk has released its lock
    // but not yet written anything.
    if (s[1].valid & (s[1].pass != PASS_WALK) & (s[1].pass != PASS_PROBE) & (s[1].source == s[2].source)) begin
      check_locked = 1'b1;
    end

    pipeline_empty   = 1'b1;
    probes_in_flight = 1'b0;
    any_in_flight    = 1'b0;
    replies_due      = 1'b0;
    for (int i = 1; i <= 7; i++) begin
      if (s[i].valid & (s[i].pass == PASS_WALK)) begin
        replies_due = 1'b1;
      end
    end
    for (int i = 1; i <= 10; i++) begin
      if (s[i].valid) begin
        pipeline_empty = 1'b0;
      end
      if (s[i].valid & (s[i].pass == PASS_WALK) & s[i].any_source) begin
        any_in_flight = 1'b1;
      end
      if (s[i].valid & (s[i].pass == PASS_PROBE)) begin
        probes_in_flight = 1'b1;
      end
    end

  end

  // The stage-2 pass writes SRC in this cycle, so the root is about to move.
  logic source_writing;
  assign source_writing = root_write & ~root_silent;
  assign root_settled   = root_idle & ~source_writing;

  // ------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------

  stage_t      issue;
  logic        issue_head;
  logic        issue_pass;
  logic [CW-1:0] pass_context;
  logic        pass_any;
  logic        commit_now;
  logic        search_start;
  logic        search_next;
  logic        search_done;
  logic [5:0]  search_next_node;
  logic        search_next_found;
  logic        spill_old;
  logic [23:0] spill_distance;

  logic       pass_urgent;
  context_t   pass_desc;
  logic [8:0] pass_source;
  logic       pass_second;

  assign pass_urgent  = hold_valid & (hold_commit | commit_now);
  assign pass_any     = pass_urgent | (queue_count != 4'd0);
  assign pass_context = pass_urgent ? hold_context : queue_context[queue_read];
  assign pass_desc    = pass_urgent ? hold_desc : queue_desc[queue_read];
  assign pass_source  = pass_urgent ? hold_source : queue_source[queue_read];
  assign pass_second  = ~pass_urgent & queue_second;

  // Macro use of the next pass. A stage reads its macro in one cycle and
  // writes it in the next, so a pass may follow the last one by a single
  // cycle only where it reads no macro that the last one is writing.
  localparam logic [5:0] USE_HDR = 6'b100000;
  localparam logic [5:0] USE_ALL = 6'b111111;

  logic [5:0] pass_first_use;
  logic [5:0] pass_second_use;
  logic       pass_blocked;

  always_comb begin
    fix_t fix;
    fix             = fix_of(pass_desc, pass_second);
    pass_first_use  = '0;
    pass_second_use = '0;
    if (pass_second | (pass_desc.mode == MODE_FIX)) begin
      pass_first_use[5]  = fix.active;
      pass_second_use[5] = fix.active;
    end else if (pass_desc.mode == MODE_REMOVE) begin
      pass_first_use[0]  = pass_desc.changes[0];
      pass_second_use[0] = pass_desc.changes[0];
      for (int level = 1; level <= 4; level++) begin
        pass_first_use[level]  = pass_desc.renewed[level].valid & pass_desc.changes[level];
        pass_second_use[level] = pass_desc.renewed[level].valid & pass_desc.changes[level];
      end
      pass_first_use[5]  = fix.active;
      pass_second_use[5] = fix.active;
    end else begin
      // Insert: the parent of the first new level is read and written, new
      // nodes are written whole, and the chain's tail is read and written.
      pass_first_use[0]  = (pass_desc.new_from == 3'd1);
      pass_second_use[0] = (pass_desc.new_from == 3'd1);
      for (int level = 1; level <= 3; level++) begin
        pass_first_use[level]  = (pass_desc.new_from == 3'(level + 1));
        pass_second_use[level] = (pass_desc.new_from <= 3'(level + 1));
      end
      pass_first_use[4]  = (pass_desc.new_from == 3'd5);
      pass_second_use[4] = (pass_desc.new_from <= 3'd4) | ~pass_desc.chain;
      pass_first_use[5]  = fix.active;
      pass_second_use[5] = fix.active;
    end
  end

  assign pass_blocked = |(pass_first_use & issued_second);

  // Walks in flight may each need a queue entry at stage 10, so a walk
  // starts only while the queue has room for all of them.
  logic [3:0] walks_in_flight;
  logic       queue_room;
  always_comb begin
    walks_in_flight = '0;
    for (int i = 1; i <= 10; i++) begin
      walks_in_flight = walks_in_flight + {3'd0, s[i].valid & (s[i].pass == PASS_WALK)};
    end
  end
  assign queue_room = ({1'b0, queue_count} + {1'b0, walks_in_flight}) < 5'(QUEUE);

  logic [63:0] search_mask;
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      search_mask[i] = root_valid[i] & (6'(i) > search_node);
    end
  end

  umq_slice_first #(.N(64)) u_search (
    .bits  (search_mask),
    .found (search_next_found),
    .index (search_next_node)
  );

  // Lowest node that holds headers, where a fixed-tag search starts
  logic       search_first_found;
  logic [5:0] search_first_node;

  umq_slice_first #(.N(64)) u_search_first (
    .bits  (root_valid),
    .found (search_first_found),
    .index (search_first_node)
  );

  assign spill_distance = head_stamp - root_oldest_stamp;
  assign spill_old      = spill_distance[23];

  logic root_walk_checking;
  assign root_walk_checking = s[2].valid & (s[2].pass == PASS_WALK)
                            & ((s[2].op == WALK_ANY) | (s[2].op == WALK_SPILL) | (s[2].op == WALK_SECOND));

  // A walk on the held candidate's source that was issued before the verdict
  // reaches its lock check after the lock is released, and may remove the
  // candidate. The cache is not answered while such a walk is on its way to
  // the check, and is dropped when it gets there.
  logic hold_source_walk;
  logic hold_source_checked;
  assign hold_source_checked = s[2].valid & (s[2].pass == PASS_WALK) & (s[2].source == hold_source);
  assign hold_source_walk    = hold_source_checked
                             | (s[1].valid & (s[1].pass == PASS_WALK) & (s[1].source == hold_source));

  // The cached candidate is answered straight into the reply register once
  // every older walk has replied, and takes no issue slot.
  logic cache_reply;
  assign cache_reply = head_valid & (head_op == REQ_ANY) & head_any_tag & cache_valid & ~hold_source_walk
                     & ~replies_due & context_free_any;

  // Two offers (5.7). R is answered with B while A waits for its verdict,
  // once A's descriptor is filed and the masked root has settled.
  // When A's reply is the last of the eight, A's verdict is taken two
  // cycles after A is filed. R waits until then before it takes two offers,
  // since an answer with two offers costs a walk for B and, when A wins, a
  // refresh walk that lengthens the winner's loop.
  localparam logic [3:0] OFFER_DELAY = 4'd2;

  logic [2:0] branch_next;
  logic       offer_ready;
  logic       offer_pending;
  logic       offer_checking;
  logic       insert_held;

  always_comb begin
    branch_next = 3'd5;
    for (int level = 4; level >= 1; level--) begin
      if (hold_desc.renewed[level].valid & (hold_desc.renewed[level].index != hold_desc.child[level])) begin
        branch_next = 3'(level);
      end
    end
    if (root_masked_valid & (~hold_desc.renewed[1].valid | older(root_masked_stamp, hold_desc.renewed[1].stamp))) begin
      branch_next = 3'd0;
    end
    if (~root_masked_valid & ~hold_desc.renewed[1].valid) begin
      branch_next = 3'd6;
    end

    offer_pending  = 1'b0;
    offer_checking = 1'b0;
    for (int i = 1; i <= 10; i++) begin
      if (s[i].valid & (s[i].pass == PASS_WALK) & (s[i].op == WALK_SECOND)) begin
        offer_pending = 1'b1;
      end
    end
    for (int i = 1; i <= 2; i++) begin
      if (s[i].valid & (s[i].pass == PASS_WALK) & s[i].offer) begin
        offer_checking = 1'b1;
      end
    end
  end

  // Branch 6 was registered before an insert in flight reached the masked
  // root, so R answers no match from it only once no insert is in flight.
  assign offer_ready = hold_valid & hold_ready & hold_oldest & ~hold_commit & ~verdict_take
                     & ~two_offer & ~offer_decided & ~second_valid & ~promote_due & ~refresh_due
                     & ~offer_pending & ~second_drop
                     & (hold_age >= OFFER_DELAY) & branch_valid & root_shadow_ready & root_settled & ~(retry_wait & retry_locked)
                     & ((branch == 3'd6) ? (insert_count == '0) : context_free_any);

  // An insert behind two offers must not take an entry or be refused
  // before A's verdict when that verdict can change the outcome. Only one
  // insert at a time goes from issue to its allocation in stage 6, so the
  // free lists it is judged on are those it will find there. They are
  // judged as they stood in the last cycle, which keeps the 256-entry
  // encoder off the issue path. Releases since then only make the wait
  // longer, and an insert that allocated in that cycle is still in stage
  // 7, so the wait covers stages 1 to 7.
  logic       insert_early;
  logic [7:0] header_first_last;
  logic       header_any_last;
  logic       level_any_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_first_last <= '0;
      header_any_last   <= 1'b0;
      level_any_last    <= 1'b0;
    end else begin
      header_first_last <= header_first;
      header_any_last   <= header_any;
      level_any_last    <= &level_any;
    end
  end

  always_comb begin
    insert_early = 1'b0;
    for (int i = 1; i <= 7; i++) begin
      if (s[i].valid & (s[i].pass == PASS_WALK) & (s[i].op == WALK_INSERT)) begin
        insert_early = 1'b1;
      end
    end
  end
  assign insert_held = insert_wait
                     & (insert_early | (hold_desc.head < header_first_last) | ~header_any_last | ~level_any_last);

  // Next request, as it would issue in a free slot. Requests take the slot
  // ahead of the queued passes, which the queue room rule lets drain.
  stage_t head_issue;
  logic   head_issue_head;
  logic   head_issue_advance;
  logic   head_search_start;
  logic   head_go;

  always_comb begin
    head_issue         = '0;
    head_issue_head    = 1'b0;
    head_issue_advance = 1'b0;
    head_search_start  = 1'b0;

    head_issue.queue_index   = head_index;
    head_issue.source        = head_source;
    head_issue.tag           = head_tag;
    head_issue.len           = head_len;
    head_issue.stamp         = head_stamp;
    head_issue.context_index = context_free;
    head_issue.pass          = PASS_WALK;
    for (int level = 1; level <= 4; level++) begin
      head_issue.child[level] = head_tag[4*(4-level) +: 4];
    end

    if ((issued_second == '0) & head_valid & ~root_walk_checking & queue_room & ~cache_reply) begin
      case (head_op)
        REQ_INSERT: begin
          if (~head_locked & context_free_any & ~insert_held) begin
            head_issue.valid  = 1'b1;
            head_issue.op     = WALK_INSERT;
            head_issue_head   = 1'b1;
            head_issue_advance = 1'b1;
          end
        end
        REQ_RECEIVE, REQ_CANCEL: begin
          if (~head_locked & context_free_any) begin
            head_issue.valid  = 1'b1;
            head_issue.op     = (head_op == REQ_RECEIVE) ? WALK_RECEIVE : WALK_CANCEL;
            head_issue.wild   = (head_op == REQ_RECEIVE) & head_any_tag;
            head_issue_head   = 1'b1;
            head_issue_advance = 1'b1;
          end
        end
        REQ_ANY: begin
          if (head_any_tag & offer_ready) begin
            head_issue.valid      = 1'b1;
            head_issue.any_source = 1'b1;
            head_issue.offer      = 1'b1;
            head_issue_head       = 1'b1;
            case (branch)
              3'd0: begin
                head_issue.op     = WALK_SECOND;
                head_issue.wild   = 1'b1;
                head_issue.source = {root_masked_node, root_masked_child};
              end
              3'd1, 3'd2, 3'd3, 3'd4: begin
                head_issue.op     = WALK_SECOND;
                head_issue.source = hold_source;
                for (int level = 1; level <= 4; level++) begin
                  head_issue.tag[4*(4-level) +: 4] = (3'(level) == branch) ? hold_desc.renewed[level].index
                                                                       : hold_desc.child[level];
                  head_issue.level_wild[level]     = (3'(level) > branch);
                end
              end
              3'd5: begin
                head_issue.op           = WALK_SECOND;
                head_issue.source       = hold_source;
                head_issue.at_successor = 1'b1;
                head_issue.successor    = hold_desc.link1;
                for (int level = 1; level <= 4; level++) begin
                  head_issue.tag[4*(4-level) +: 4] = hold_desc.child[level];
                end
              end
              default: begin
                head_issue.op        = WALK_NONE;
                head_issue.none_kind = KIND_NO_MATCH;
                head_issue.miss      = 1'b1;
                head_issue_advance    = 1'b1;
              end
            endcase
          end else if (head_any_tag) begin
            if (root_settled & ~(retry_wait & retry_locked) & context_free_any & ~hold_valid & ~any_in_flight
                & ~two_offer & ~offer_decided & ~second_valid & ~promote_due) begin
              if (root_oldest_valid) begin
                head_issue.valid      = 1'b1;
                head_issue.op         = WALK_ANY;
                head_issue.wild       = 1'b1;
                head_issue.any_source = 1'b1;
                head_issue.source     = {root_oldest_node, root_oldest_child};
                head_issue_head       = 1'b1;
              end else if (insert_count == '0) begin
                head_issue.valid      = 1'b1;
                head_issue.op         = WALK_NONE;
                head_issue.none_kind  = KIND_NO_MATCH;
                head_issue.any_source = 1'b1;
                head_issue.miss       = 1'b1;
                head_issue_head       = 1'b1;
                head_issue_advance     = 1'b1;
              end
            end
          end else if (search_state == SEARCH_IDLE) begin
            if (~|context_used & root_settled & pipeline_empty) begin
              if (root_valid != '0) begin
                head_search_start = 1'b1;
              end else begin
                head_issue.valid      = 1'b1;
                head_issue.op         = WALK_NONE;
                head_issue.none_kind  = KIND_NO_MATCH;
                head_issue.any_source = 1'b1;
                head_issue.miss       = 1'b1;
                head_issue_head       = 1'b1;
                head_issue_advance     = 1'b1;
              end
            end
          end
        end
        REQ_SPILL: begin
          if (root_settled & ~(retry_wait & retry_locked) & context_free_any) begin
            if (root_oldest_valid & spill_old) begin
              head_issue.valid  = 1'b1;
              head_issue.op     = WALK_SPILL;
              head_issue.wild   = 1'b1;
              head_issue.source = {root_oldest_node, root_oldest_child};
              head_issue_head   = 1'b1;
            end else if (root_oldest_valid | (insert_count == '0)) begin
              head_issue.valid     = 1'b1;
              head_issue.op        = WALK_NONE;
              head_issue.none_kind = KIND_NO_MATCH;
              head_issue.miss      = 1'b1;
              head_issue_head      = 1'b1;
              head_issue_advance    = 1'b1;
            end
          end
        end
        default: begin
          head_issue.valid     = 1'b1;
          head_issue.op        = WALK_NONE;
          head_issue.none_kind = KIND_ERROR;
          head_issue.miss      = 1'b1;
          head_issue_head      = 1'b1;
          head_issue_advance    = 1'b1;
        end
      endcase
        end
    head_go = head_issue.valid | head_search_start;
  end

  always_comb begin
    issue          = '0;
    issue_head     = 1'b0;
    issue_pass     = 1'b0;
    head_advance   = 1'b0;
    search_start   = 1'b0;
    search_next    = 1'b0;
    search_done    = 1'b0;

    issue.queue_index   = head_index;
    issue.source        = head_source;
    issue.tag           = head_tag;
    issue.len           = head_len;
    issue.stamp         = head_stamp;
    issue.context_index = context_free;
    issue.pass          = PASS_WALK;
    for (int level = 1; level <= 4; level++) begin
      issue.child[level] = head_tag[4*(4-level) +: 4];
    end

    // A walk reads every macro and a probe keeps the search's pace of one
    // every second cycle, so neither follows a pass that is still writing.
    if (search_state == SEARCH_PROBE) begin
      if (issued_second == '0) begin
        issue.valid  = 1'b1;
        issue.pass   = PASS_PROBE;
        issue.source = {search_node, search_child};
        search_next  = 1'b1;
      end
    end else if (search_state == SEARCH_DRAIN) begin
      if ((issued_second == '0) & ~probes_in_flight) begin
        issue.valid      = 1'b1;
        issue.any_source = 1'b1;
        if (best_valid) begin
          issue.op     = WALK_FINAL;
          issue.source = best_source;
        end else begin
          issue.op        = WALK_NONE;
          issue.none_kind = KIND_NO_MATCH;
          issue.miss      = 1'b1;
        end
        issue_head   = 1'b1;
        head_advance = 1'b1;
        search_done  = 1'b1;
      end
    end else if (refresh_due & ~pass_urgent) begin
      // A promoted offer is read again after A's rewrite, under its lock.
      if (issued_second == '0) begin
        issue.valid         = 1'b1;
        issue.op            = WALK_FINAL;
        issue.refresh       = 1'b1;
        issue.source        = hold_source;
        issue.context_index = hold_context;
        for (int level = 1; level <= 4; level++) begin
          issue.tag[4*(4-level) +: 4] = hold_desc.child[level];
        end
      end
    end else if (pass_urgent) begin
      if (~pass_blocked) begin
        issue_pass = 1'b1;
      end
    end else if (head_go) begin
      issue        = head_issue;
      issue_head   = head_issue_head;
      head_advance = head_issue_advance;
      search_start = head_search_start;
    end else if (pass_any) begin
      if (~pass_blocked) begin
        issue_pass = 1'b1;
      end
    end

    // Pass fields
    if (issue_pass) begin
        issue.valid         = 1'b1;
        issue.context_index = pass_context;
        issue.source        = pass_source;
        issue.desc          = pass_desc;
        issue.second        = pass_second;
        issue.last          = pass_second | ~pass_desc.two_passes;
        issue.installed     = pass_urgent & (hold_installed | (root_install & root_shadow_ready));
        if (pass_second) begin
          issue.pass = PASS_FIX;
        end else begin
          case (pass_desc.mode)
            MODE_INSERT: issue.pass = PASS_INSERT;
            MODE_REMOVE: issue.pass = PASS_REWRITE;
            default:     issue.pass = PASS_FIX;
          endcase
        end
    end

    // A walk from the root leaves the queue only once stage 2 has found
    // its source unlocked.
    if ((root_walk_checking & ~check_locked) | cache_reply) begin
      head_advance = 1'b1;
    end
  end

  // Inserts are counted from stage 1, a cycle after their issue; no walk
  // can issue in that cycle, so every check sees the count in time.
  logic insert_started;
  assign insert_started = s[1].valid & (s[1].pass == PASS_WALK) & (s[1].op == WALK_INSERT);

  logic issue_takes_context;
  assign issue_takes_context = issue.valid & (issue.pass == PASS_WALK) & (issue.op != WALK_NONE) & ~issue.refresh;

  // ------------------------------------------------------------------------
  // Pipeline
  // ------------------------------------------------------------------------

  context_t d2;
  context_t d3;
  context_t d4;
  context_t d5;
  context_t d6;
  context_t d7;

  assign d2 = s[2].desc;
  assign d3 = s[3].desc;
  assign d4 = s[4].desc;
  assign d5 = s[5].desc;
  assign d6 = s[6].desc;
  assign d7 = s[7].desc;

  logic [15:0] summary_valid;
  logic [3:0]  summary_oldest;
  assign summary_valid  = leaf_valid[s[6].node[4]];
  assign summary_oldest = leaf_oldest[s[6].node[4]];

  // Stage 6 results
  logic        walk_found;
  logic [3:0]  walk_leaf_child;
  logic [31:0] leaf_field;
  logic [2:0]  insert_new_from;
  logic        insert_refused;

  // Stage 7 results
  logic        cancel_ok;
  logic        release_entry;
  logic [7:0]  release_index;
  logic [4:1]  release_node;
  logic        reply_load;
  logic [2:0]  reply_kind;
  logic [23:0] reply_stamp;
  logic [11:0] reply_src;
  logic [23:0] reply_handle;
  logic [15:0] reply_len;
  logic        verdict_push;
  logic        verdict_push_candidate;
  logic        walk_finish;
  logic        walk_keep;
  logic        walk_hold;
  logic        pass_finish;
  logic        probe_better;

  // Allocation
  logic        allocate;
  logic [4:1]  allocate_node;

  logic [11:0] entry_src;
  logic [23:0] entry_handle;
  logic [15:0] entry_len;
  // The request's fields are read from the intake queue in stage 6 and
  // registered, to keep the queue's read mux off the stage-7 compares.
  assign read_index   = s[6].queue_index;
  assign entry_src    = s[7].request_src;
  assign entry_handle = s[7].request_handle;
  assign entry_len    = s[7].request_len;

  always_comb begin
    for (int i = 1; i < 10; i++) begin
      n[i+1] = s[i];
    end
    n[1] = issue;
    n[7].request_src    = read_data[91:80];
    n[7].request_handle = read_data[63:40];
    n[7].request_len    = read_data[39:24];

    // A pass copies its context once, at issue, and carries the fields down
    // the stages, so no stage reads the context table.

    source_ce    = 1'b0;
    source_we    = 1'b0;
    source_addr  = s[1].source[8:3];
    source_wdata = '0;
    level_ce     = '0;
    level_we     = '0;
    level_addr   = '0;
    level_wdata  = '0;
    header_ce    = 1'b0;
    header_we    = 1'b0;
    header_addr  = '0;
    header_wdata = '0;

    abort          = 1'b0;
    source_field   = '0;
    source_trusted = 1'b0;
    walk_found     = 1'b0;
    walk_leaf_child = '0;
    leaf_field     = '0;
    insert_new_from = 3'd5;
    insert_refused = 1'b0;
    allocate       = 1'b0;
    allocate_node  = '0;
    probe_better   = 1'b0;


    // Stage 1: read SRC
    if (s[1].valid & ~s[1].miss) begin
      case (s[1].pass)
        PASS_WALK, PASS_PROBE: source_ce = 1'b1;
        PASS_REWRITE: source_ce = s[1].desc.changes[0];
        PASS_INSERT: source_ce = (s[1].desc.new_from == 3'd1);
        default: source_ce = 1'b0;
      endcase
    end

    // Stage 2: SRC data, read T1
    source_trusted = root_valid[s[2].source[8:3]];
    source_field   = source_trusted ? source_rdata[31*int'(s[2].source[2:0]) +: 31] : '0;
    if (s[2].valid) begin
      case (s[2].pass)
        PASS_WALK, PASS_PROBE: begin
          if (~s[2].miss) begin
            n[3].node[1] = source_field[29:24];
            if ((s[2].op == WALK_ANY) | (s[2].op == WALK_SPILL) | (s[2].op == WALK_SECOND)) begin
              abort = check_locked & (s[2].pass == PASS_WALK);
            end
            if (abort) begin
              n[3].valid = 1'b0;
            end else if (~source_field[30]) begin
              n[3].miss       = 1'b1;
              n[3].miss_level = 3'd1;
            end else begin
              level_ce[1]   = 1'b1;
              level_addr[1] = source_field[29:24];
            end
          end
        end
        PASS_REWRITE: begin
          if (d2.changes[0]) begin
            source_ce    = 1'b1;
            source_we    = 1'b1;
            source_addr  = s[2].source[8:3];
            source_wdata = source_put(source_trusted ? source_rdata : '0, s[2].source[2:0],
                                      {d2.renewed[1].valid, d2.node[1], d2.renewed[1].stamp});
          end
          if (d2.renewed[1].valid & d2.changes[1]) begin
            level_ce[1]   = 1'b1;
            level_addr[1] = d2.node[1];
          end
        end
        PASS_INSERT: begin
          if (d2.new_from == 3'd1) begin
            source_ce    = 1'b1;
            source_we    = 1'b1;
            source_addr  = s[2].source[8:3];
            source_wdata = source_put(source_trusted ? source_rdata : '0, s[2].source[2:0],
                                      {1'b1, d2.node[1], d2.stamp});
          end
          if (d2.new_from == 3'd2) begin
            level_ce[1]   = 1'b1;
            level_addr[1] = d2.node[1];
          end
        end
        default: ;
      endcase
    end

    // Stages 3 to 5: T1 to T3 data, read the next level
    for (int level = 1; level <= 3; level++) begin
      stage_t   st;
      context_t dc;
      logic [511:0] word;
      logic [3:0]   child;
      logic [30:0]  field;
      logic [15:0]  valids;
      logic [15:0]  others;
      st   = s[level + 2];
      word = level_rdata[level];
      case (level)
        1:       dc = d3;
        2:       dc = d4;
        default: dc = d5;
      endcase
      if (st.valid) begin
        case (st.pass)
          PASS_WALK, PASS_PROBE: begin
            if (~st.miss) begin
              child  = (st.wild | st.level_wild[level]) ? word[507:504] : st.tag[4*(4-level) +: 4];
              field  = node_field(word, child);
              valids = node_valids(word);
              others = valids & ~(16'd1 << child);
              n[level + 3].child[level] = child;
              n[level + 3].node[level + 1] = field[29:24];
              n[level + 3].only[level] = (others == 16'd0);
              n[level + 3].on_oldest[level] = (child == word[507:504]);
              if (~field[30]) begin
                n[level + 3].miss       = 1'b1;
                n[level + 3].miss_level = 3'(level + 1);
              end else begin
                level_ce[level + 1]   = 1'b1;
                level_addr[level + 1] = field[29:24];
              end
            end
          end
          PASS_REWRITE: begin
            if (dc.renewed[level].valid & dc.changes[level]) begin
              level_ce[level]    = 1'b1;
              level_we[level]    = 1'b1;
              level_addr[level]  = dc.node[level];
              level_wdata[level] = node_put(word, dc.child[level],
                                            {dc.renewed[level + 1].valid, dc.node[level + 1],
                                             dc.renewed[level + 1].stamp},
                                            dc.renewed[level].index);
            end
            if (dc.renewed[level + 1].valid & dc.changes[level + 1]) begin
              level_ce[level + 1]   = 1'b1;
              level_addr[level + 1] = dc.node[level + 1];
            end
          end
          PASS_INSERT: begin
            if (dc.new_from <= 3'(level + 1)) begin
              level_ce[level]    = 1'b1;
              level_we[level]    = 1'b1;
              level_addr[level]  = dc.node[level];
              level_wdata[level] = node_put((dc.new_from <= 3'(level)) ? 512'd0 : word, dc.child[level],
                                            {1'b1, dc.node[level + 1], dc.stamp},
                                            (dc.new_from <= 3'(level)) ? dc.child[level] : word[507:504]);
            end
            if ((dc.new_from == 3'(level + 2)) | ((level == 3) & (dc.new_from == 3'd5) & ~dc.chain)) begin
              level_ce[level + 1]   = 1'b1;
              level_addr[level + 1] = dc.node[level + 1];
            end
          end
          default: ;
        endcase
      end
    end

    // Runner-up pairs, then two halves, then the result
    for (int level = 1; level <= 4; level++) begin
      n[level + 3].part_a = runner_pairs[level];
      n[level + 4].part_b[0] = pick4(s[level + 3].part_a[0], s[level + 3].part_a[1],
                                     s[level + 3].part_a[2], s[level + 3].part_a[3]);
      n[level + 4].part_b[1] = pick4(s[level + 3].part_a[4], s[level + 3].part_a[5],
                                     s[level + 3].part_a[6], s[level + 3].part_a[7]);
      n[level + 5].runner[level] = pick(s[level + 4].part_b[0], s[level + 4].part_b[1]);
    end

    // Stage 6: T4 data, HDR slot a, allocation
    begin
      logic [511:0] word;
      logic [15:0]  others;
      word            = level_rdata[4];
      walk_leaf_child = (s[6].wild | s[6].level_wild[4]) ? summary_oldest : s[6].tag[3:0];
      leaf_field      = word[32*int'(walk_leaf_child) +: 32];
      walk_found      = ~s[6].miss & summary_valid[walk_leaf_child];
      others          = summary_valid & ~(16'd1 << walk_leaf_child);
      if (s[6].valid & ((s[6].pass == PASS_WALK) | (s[6].pass == PASS_PROBE))) begin
        n[7].child[4]   = walk_leaf_child;
        n[7].only[4]    = (others == 16'd0);
        n[7].on_oldest[4] = (walk_leaf_child == summary_oldest);
        n[7].found      = walk_found;
        n[7].head       = leaf_field[31:24];
        n[7].head_stamp = leaf_field[23:0];
      end

      if (s[6].valid & (s[6].pass == PASS_WALK)) begin
        case (s[6].op)
          WALK_RECEIVE, WALK_ANY, WALK_FINAL, WALK_SPILL, WALK_SECOND: begin
            if (walk_found) begin
              header_ce   = 1'b1;
              header_addr = s[6].at_successor ? s[6].successor : leaf_field[31:24];
            end
          end
          WALK_CANCEL: begin
            if (walk_found) begin
              header_ce   = 1'b1;
              header_addr = s[6].len[15:8];
            end
          end
          WALK_INSERT: begin
            insert_new_from = s[6].miss ? s[6].miss_level : 3'd5;
            insert_refused  = ~cfg_enable | ~header_any;
            for (int level = 1; level <= 4; level++) begin
              if ((insert_new_from <= 3'(level)) & ~level_any[level]) begin
                insert_refused = 1'b1;
              end
            end
            n[7].refused  = insert_refused;
            n[7].new_from = insert_new_from;
            n[7].chain    = walk_found;
            n[7].entry    = header_first;
            if (~insert_refused) begin
              allocate = 1'b1;
              for (int level = 1; level <= 4; level++) begin
                if (insert_new_from <= 3'(level)) begin
                  allocate_node[level] = 1'b1;
                  n[7].node[level]     = level_first[level];
                end
              end
            end
            if (walk_found) begin
              header_ce   = 1'b1;
              header_addr = leaf_field[31:24];
            end
          end
          default: ;
        endcase
      end

      if (s[6].valid & (s[6].pass == PASS_REWRITE) & d6.renewed[4].valid) begin
        level_ce[4]    = 1'b1;
        level_we[4]    = 1'b1;
        level_addr[4]  = d6.node[4];
        level_wdata[4] = d6.link1_valid ? leaf_put(word, d6.child[4], {d6.link1, d6.stamp}) : word;
      end
      if (s[6].valid & (s[6].pass == PASS_INSERT) & ((d6.new_from <= 3'd4) | ~d6.chain)) begin
        level_ce[4]    = 1'b1;
        level_we[4]    = 1'b1;
        level_addr[4]  = d6.node[4];
        level_wdata[4] = leaf_put((d6.new_from <= 3'd4) ? 512'd0 : word, d6.child[4], {d6.entry, d6.stamp});
      end
      if (s[6].valid & (s[6].pass != PASS_WALK) & (s[6].pass != PASS_PROBE)) begin
        if (fix_of(d6, s[6].second).active) begin
          header_ce   = 1'b1;
          header_addr = fix_of(d6, s[6].second).entry;
        end
      end
    end

    // Stage 7: HDR data, HDR slot b, release, reply
    cancel_ok     = 1'b0;
    release_entry = 1'b0;
    release_index = s[7].head;
    release_node  = '0;
    reply_load    = 1'b0;
    reply_kind    = KIND_NO_MATCH;
    reply_stamp   = '0;
    reply_src     = entry_src;
    reply_handle  = entry_handle;
    reply_len     = entry_len;
    verdict_push  = 1'b0;
    verdict_push_candidate = 1'b0;
    walk_finish   = 1'b0;
    walk_keep     = 1'b0;
    walk_hold     = 1'b0;
    pass_finish   = 1'b0;

    if (s[7].valid & (s[7].pass == PASS_WALK)) begin
      logic removes;
      logic head_removal;
      removes      = 1'b0;
      head_removal = 1'b0;
      reply_load   = ~s[7].refresh;
      case (s[7].op)
        WALK_RECEIVE, WALK_ANY, WALK_FINAL, WALK_SPILL, WALK_SECOND: begin
          if (s[7].found) begin
            reply_kind   = (s[7].op == WALK_SPILL) ? KIND_SPILLED : KIND_MATCHED;
            reply_stamp  = header_rdata[91:68];
            reply_src    = header_rdata[51:40];
            reply_handle = header_rdata[23:0];
            reply_len    = header_rdata[39:24];
            head_removal = 1'b1;
            removes      = (s[7].op == WALK_RECEIVE) | (s[7].op == WALK_SPILL);
          end
        end
        WALK_CANCEL: begin
          cancel_ok = s[7].found & ~header_free[s[7].len[15:8]]
                    & ~(taken_valid & (taken_entry == s[7].len[15:8]))
                    & (header_rdata[51:40] == entry_src)
                    & (header_rdata[67:52] == s[7].tag)
                    & (header_rdata[23:0] == entry_handle)
                    & (header_rdata[75:68] == s[7].len[7:0]);
          reply_kind = cancel_ok ? KIND_CANCELLED : KIND_NOT_FOUND;
          if (cancel_ok) begin
            reply_stamp   = header_rdata[91:68];
            reply_handle  = header_rdata[23:0];
            reply_len     = header_rdata[39:24];
            removes       = 1'b1;
            release_index = s[7].len[15:8];
            head_removal  = (s[7].len[15:8] == s[7].head);
          end
        end
        WALK_INSERT: begin
          reply_kind  = s[7].refused ? KIND_REFUSED : KIND_STORED;
          reply_stamp = s[7].stamp;
          if (~s[7].refused) begin
            reply_len    = {s[7].entry, s[7].stamp[7:0]};
            header_ce    = 1'b1;
            header_we    = 1'b1;
            header_addr  = s[7].entry;
            header_wdata = {10'd0, s[7].entry,
                            s[7].chain, s[7].chain ? header_rdata[117:110] : 8'd0,
                            9'd0,
                            s[7].stamp, s[7].tag, entry_src, entry_len, entry_handle};
          end
        end
        default: begin
          reply_kind = s[7].none_kind;
        end
      endcase

      // Successor of a head about to leave
      n[8].remove = head_removal;
      n[8].hold   = head_removal & ((s[7].op == WALK_ANY) | (s[7].op == WALK_FINAL) | (s[7].op == WALK_SECOND));
      n[8].middle = cancel_ok & ~head_removal;
      if (head_removal & header_rdata[100]) begin
        header_ce   = 1'b1;
        header_addr = header_rdata[99:92];
      end

      if (removes) begin
        release_entry = 1'b1;
        if (head_removal) begin
          release_node[4] = ~header_rdata[100] & s[7].only[4];
          release_node[3] = release_node[4] & s[7].only[3];
          release_node[2] = release_node[3] & s[7].only[2];
          release_node[1] = release_node[2] & s[7].only[1];
        end
      end

      // Entry links for the passes: tail (insert), successor and old tail
      // (removal), back and next entries (cancel inside a chain)
      if (s[7].op == WALK_INSERT) begin
        n[8].link1       = header_rdata[117:110];
        n[8].link1_valid = s[7].chain;
      end else if (head_removal) begin
        n[8].link1       = header_rdata[99:92];
        n[8].link1_valid = header_rdata[100];
        n[8].link2       = header_rdata[117:110];
      end else begin
        n[8].link1       = header_rdata[108:101];
        n[8].link1_valid = header_rdata[109];
        n[8].link2       = header_rdata[99:92];
        n[8].link2_valid = header_rdata[100];
      end

      walk_hold = n[8].hold;
      walk_keep = (s[7].op == WALK_INSERT) ? ~s[7].refused : (removes | walk_hold);
      walk_finish = (s[7].op != WALK_NONE) & ~walk_keep;
      // A request answered with two offers holds A instead of B once A has
      // lost.
      if (s[7].any_source) begin
        verdict_push           = 1'b1;
        verdict_push_candidate = walk_hold | (s[7].offer & offer_decided & ~offer_commit);
      end
    end

    if (s[7].valid & (s[7].pass != PASS_WALK) & (s[7].pass != PASS_PROBE)) begin
      fix_t fix;
      fix = fix_of(d7, s[7].second);
      if (fix.active) begin
        header_ce    = 1'b1;
        header_we    = 1'b1;
        header_addr  = fix.entry;
        header_wdata = fix_apply(header_rdata, fix);
      end
      pass_finish = s[7].last;
    end

    // Stage 7: probe result against the best so far
    if (s[7].valid & (s[7].pass == PASS_PROBE) & s[7].found) begin
      probe_better = ~best_valid | older(s[7].head_stamp, best_stamp);
    end

    // Stage 8: successor stamp
    n[9].next_stamp = s[8].link1_valid ? header_rdata[91:68] : 24'd0;

    // Stage 9: stamp chain. Level L's new oldest is the oldest of its own
    // runner-up, the runner-ups below it and the successor; all ten pairs are
    // compared at once.
    begin
      oldest_t [4:0] value;
      logic [4:0][4:0] beats;
      for (int level = 1; level <= 4; level++) begin
        value[level - 1] = s[9].runner[level];
      end
      value[4].valid = s[9].link1_valid & s[9].remove;
      value[4].index = s[9].child[4];
      value[4].stamp = s[9].next_stamp;
      beats = '0;
      for (int i = 0; i < 5; i++) begin
        for (int j = i + 1; j < 5; j++) begin
          beats[i][j] = value[i].valid & (~value[j].valid | older(value[i].stamp, value[j].stamp));
          beats[j][i] = value[j].valid & ~beats[i][j];
        end
      end
      for (int level = 1; level <= 4; level++) begin
        oldest_t result;
        result = '0;
        for (int i = level - 1; i < 5; i++) begin
          logic wins;
          wins = value[i].valid;
          for (int j = level - 1; j < 5; j++) begin
            if (j != i) begin
              wins = wins & beats[i][j];
            end
          end
          if (wins) begin
            result.valid = 1'b1;
            result.stamp = value[i].stamp;
            result.index = (i == level - 1) ? value[i].index : s[9].child[level];
          end
        end
        n[10].renewed[level] = result;
      end
    end
  end

  // Stage 10: into the context
  context_t written;

  logic write_context;
  always_comb begin
    written             = '0;
    written.node        = s[10].node;
    written.child       = s[10].child;
    written.renewed     = s[10].renewed;
    written.new_from    = s[10].new_from;
    written.chain       = s[10].chain;
    written.entry       = s[10].entry;
    written.head        = s[10].head;
    written.link1       = s[10].link1;
    written.link1_valid = s[10].link1_valid;
    written.link2       = s[10].link2;
    written.link2_valid = s[10].link2_valid;
    written.link1_head  = (s[10].link1 == s[10].head);
    written.stamp       = (s[10].op == WALK_INSERT) ? s[10].stamp : s[10].next_stamp;
    // A level is rewritten only where its child's stamp moves, which needs
    // every level below to have followed its node's oldest child.
    written.changes[4]  = 1'b1;
    written.changes[3]  = s[10].on_oldest[4];
    written.changes[2]  = &s[10].on_oldest[4:3];
    written.changes[1]  = &s[10].on_oldest[4:2];
    written.changes[0]  = &s[10].on_oldest[4:1];
    if (s[10].op == WALK_INSERT) begin
      written.mode       = MODE_INSERT;
      written.two_passes = s[10].chain & ~written.link1_head;
    end else if (s[10].remove) begin
      written.mode       = MODE_REMOVE;
      written.two_passes = 1'b0;
    end else begin
      written.mode       = MODE_FIX;
      written.two_passes = s[10].link2_valid | ~written.link1_head;
    end
    write_context = s[10].valid & (s[10].pass == PASS_WALK)
                  & ((s[10].op == WALK_INSERT) ? ~s[10].refused : (s[10].remove | s[10].middle));
  end

  // ------------------------------------------------------------------------
  // Verdicts
  // ------------------------------------------------------------------------

  // A verdict for the head of the queue is taken in the cycle it arrives.
  // The head entry is copied into flops of its own, so that the take does
  // not wait for a 16-way select on the read pointer. The copy is loaded
  // with the entry at the pointer's next value, written or not this cycle.
  logic          offer_reached;
  logic          commit_frees;
  logic          verdict_now;
  logic          verdict_head_candidate;
  logic          verdict_head_commit;
  logic          head_decided;
  logic          head_candidate;
  logic          head_commit;
  logic [1:0]    next_decided;
  logic [1:0]    next_candidate;
  logic [1:0]    next_commit;

  always_comb begin
    for (int step = 0; step <= 1; step++) begin
      logic [3:0] index;
      index                = verdict_read + 4'(step);
      next_decided[step]   = verdict_decided[index];
      next_candidate[step] = verdict_candidate[index];
      next_commit[step]    = verdict_commit[index];
      if ((verdict_push | cache_reply) & (verdict_write == index)) begin
        next_candidate[step] = verdict_push_candidate | cache_reply;
        next_decided[step]   = 1'b0;
      end
      if (cmt_valid & (verdict_mark == index)) begin
        next_decided[step] = 1'b1;
        next_commit[step]  = cmt_commit;
      end
    end
    if (verdict_take & verdict_head_candidate & two_offer & ~verdict_head_commit & offer_reached) begin
      next_candidate[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_decided   <= 1'b0;
      head_candidate <= 1'b0;
      head_commit    <= 1'b0;
    end else begin
      head_decided   <= next_decided[verdict_take];
      head_candidate <= next_candidate[verdict_take];
      head_commit    <= next_commit[verdict_take];
    end
  end

  assign verdict_now            = cmt_valid & (verdict_mark == verdict_read) & ~head_decided;
  assign verdict_head_candidate = head_candidate;
  assign verdict_head_commit    = head_decided ? head_commit : cmt_commit;
  assign verdict_take = (verdict_count != 5'd0) & (head_decided | verdict_now)
                      & (~verdict_head_candidate | hold_ready) & ~offer_checking
                      & ~promote_due & ~refresh_due & ~(hold_valid & hold_commit);

  logic          commit_release;
  logic          taken_release;
  assign commit_release = verdict_take & verdict_head_candidate & verdict_head_commit;
  assign commit_now     = commit_release;
  assign root_install   = commit_now & hold_desc.changes[0] & ~root_write;
  assign taken_release  = taken_valid & ((s[7].valid & (s[7].pass == PASS_WALK) & s[7].any_source) | cache_reply);

  // R has reached stage 7, or does so now
  assign offer_reached = offer_passed | (s[7].valid & (s[7].pass == PASS_WALK) & s[7].offer);
  assign commit_frees  = two_offer & offer_reached;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic [255:0] header_allocate_mask;
  logic [255:0] header_release_mask;
  logic [4:1][63:0] level_allocate_mask;
  logic [4:1][63:0] level_release_mask;

  always_comb begin
    header_allocate_mask = '0;
    header_release_mask  = '0;
    level_allocate_mask  = '0;
    level_release_mask   = '0;
    if (allocate) begin
      header_allocate_mask[header_first] = 1'b1;
      for (int level = 1; level <= 4; level++) begin
        if (allocate_node[level]) begin
          level_allocate_mask[level][level_first[level]] = 1'b1;
        end
      end
    end
    if (release_entry) begin
      header_release_mask[release_index] = 1'b1;
      for (int level = 1; level <= 4; level++) begin
        if (release_node[level]) begin
          level_release_mask[level][s[7].node[level]] = 1'b1;
        end
      end
    end
    if (commit_release & commit_frees) begin
      header_release_mask[hold_desc.head] = 1'b1;
      for (int level = 1; level <= 4; level++) begin
        if (~hold_desc.renewed[level].valid) begin
          level_release_mask[level][hold_desc.node[level]] = 1'b1;
        end
      end
    end
    if (taken_release) begin
      header_release_mask[taken_entry] = 1'b1;
      for (int level = 1; level <= 4; level++) begin
        if (taken_level[level]) begin
          level_release_mask[level][taken_node[level]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 10; i++) begin
        s[i] <= '0;
      end
      issued_second  <= '0;
      retry_wait     <= 1'b0;
      retry_source   <= '0;
      search_state   <= SEARCH_IDLE;
      search_node    <= '0;
      search_child   <= '0;
      best_valid     <= 1'b0;
      best_source    <= '0;
      best_stamp     <= '0;
      level_free     <= '1;
      header_free    <= '1;
      live_count     <= '0;
      for (int i = 0; i < 64; i++) begin
        leaf_valid[i]  <= '0;
        leaf_oldest[i] <= '0;
      end
      context_used    <= '0;
      context_lock    <= '0;
      context_insert  <= '0;
      for (int i = 0; i < WALKS; i++) begin
        context_source[i] <= '0;
      end
      for (int i = 0; i < QUEUE; i++) begin
        queue_desc[i]    <= '0;
        queue_context[i] <= '0;
        queue_source[i]  <= '0;
      end
      queue_write  <= '0;
      queue_read   <= '0;
      queue_count  <= '0;
      queue_second <= 1'b0;
      hold_valid   <= 1'b0;
      hold_ready   <= 1'b0;
      hold_commit  <= 1'b0;
      hold_installed <= 1'b0;
      install_clean  <= 1'b0;
      taken_valid  <= 1'b0;
      taken_entry  <= '0;
      taken_node   <= '0;
      taken_level  <= '0;
      hold_desc    <= '0;
      hold_context <= '0;
      hold_source  <= '0;
      cache_valid  <= 1'b0;
      hold_oldest  <= 1'b0;
      hold_reply   <= '0;
      branch_valid   <= 1'b0;
      branch         <= '0;
      two_offer      <= 1'b0;
      offer_passed   <= 1'b0;
      offer_decided  <= 1'b0;
      offer_commit   <= 1'b0;
      second_valid   <= 1'b0;
      second_drop    <= 1'b0;
      second_desc    <= '0;
      second_context <= '0;
      second_source  <= '0;
      promote_due    <= 1'b0;
      refresh_due    <= 1'b0;
      insert_wait    <= 1'b0;
      hold_age       <= '0;
      rsp_second     <= 1'b0;
      verdict_candidate <= '0;
      verdict_decided   <= '0;
      verdict_commit    <= '0;
      verdict_write <= '0;
      verdict_read  <= '0;
      verdict_mark  <= '0;
      verdict_count <= '0;
      rsp_valid     <= 1'b0;
      rsp_kind      <= '0;
      rsp_stamp     <= '0;
      rsp_src       <= '0;
      rsp_handle    <= '0;
      rsp_len       <= '0;
      rsp_any       <= 1'b0;
      report_valid  <= 1'b0;
      report_stamp  <= '0;
      pending_valid <= 1'b0;
      pending_stamp <= '0;
      insert_count  <= '0;
      sts_oldest_valid <= 1'b0;
      sts_oldest_stamp <= '0;
      linger        <= '0;
    end else begin
      // Pipeline
      for (int i = 1; i <= 10; i++) begin
        s[i] <= n[i];
      end
      if (~issue.valid) begin
        issued_second <= '0;
      end else if (issue.pass == PASS_PROBE) begin
        issued_second <= USE_ALL;
      end else if (issue.pass == PASS_WALK) begin
        issued_second <= USE_HDR;
      end else begin
        issued_second <= pass_second_use;
      end

      // Retry after a locked source
      if (s[2].valid & abort) begin
        retry_wait   <= 1'b1;
        retry_source <= s[2].source;
      end else if (issue.valid & issue_head) begin
        retry_wait <= 1'b0;
      end

      // Any-source fixed-tag search
      if (search_start) begin
        search_state <= SEARCH_PROBE;
        search_child <= '0;
        best_valid   <= 1'b0;
        if (search_first_found) begin
          search_node <= search_first_node;
        end
      end
      if (search_next) begin
        search_child <= search_child + 3'd1;
        if (search_child == 3'd7) begin
          if (search_next_found) begin
            search_node <= search_next_node;
          end else begin
            search_state <= SEARCH_DRAIN;
          end
        end
      end
      if (search_done) begin
        search_state <= SEARCH_IDLE;
      end
      if (probe_better) begin
        best_valid  <= 1'b1;
        best_source <= s[7].source;
        best_stamp  <= s[7].head_stamp;
      end

      // Free lists and live count
      for (int level = 1; level <= 4; level++) begin
        level_free[level] <= (level_free[level] & ~level_allocate_mask[level]) | level_release_mask[level];
      end
      header_free <= (header_free & ~header_allocate_mask) | header_release_mask;
      live_count  <= live_count + {8'd0, allocate} - {8'd0, release_entry} - {8'd0, commit_release};

      // T4 summaries
      if (s[6].valid & (s[6].pass == PASS_REWRITE) & d6.renewed[4].valid) begin
        leaf_valid[d6.node[4]][d6.child[4]] <= d6.link1_valid;
        leaf_oldest[d6.node[4]]             <= d6.renewed[4].index;
      end
      if (s[6].valid & (s[6].pass == PASS_INSERT)) begin
        if (d6.new_from <= 3'd4) begin
          leaf_valid[d6.node[4]]  <= 16'd1 << d6.child[4];
          leaf_oldest[d6.node[4]] <= d6.child[4];
        end else if (~d6.chain) begin
          leaf_valid[d6.node[4]][d6.child[4]] <= 1'b1;
        end
      end

      // Contexts
      if (cache_reply) begin
        context_used[context_free]   <= 1'b1;
        context_lock[context_free]   <= 1'b1;
        context_source[context_free] <= hold_source;
        context_insert[context_free] <= 1'b0;
      end
      if (issue_takes_context) begin
        context_used[issue.context_index]    <= 1'b1;
        context_lock[issue.context_index]    <= 1'b1;
        context_source[issue.context_index]  <= issue.source;
        context_insert[issue.context_index]  <= (issue.op == WALK_INSERT);
      end
      if (s[2].valid & abort) begin
        context_used[s[2].context_index] <= 1'b0;
        context_lock[s[2].context_index] <= 1'b0;
      end
      if (walk_finish) begin
        context_used[s[7].context_index] <= 1'b0;
        context_lock[s[7].context_index] <= 1'b0;
      end
      // Pass queue and hold
      if (write_context & ~s[10].hold) begin
        queue_desc[queue_write]    <= written;
        queue_context[queue_write] <= s[10].context_index;
        queue_source[queue_write]  <= s[10].source;
        queue_write                <= queue_write + 3'd1;
      end
      if (issue_pass & ~pass_urgent) begin
        if (issue.last) begin
          queue_read   <= queue_read + 3'd1;
          queue_second <= 1'b0;
        end else begin
          queue_second <= 1'b1;
        end
      end
      queue_count <= queue_count + {3'd0, write_context & ~s[10].hold}
                   - {3'd0, issue_pass & ~pass_urgent & issue.last};
      if (write_context & s[10].hold & ~s[10].offer) begin
        hold_valid   <= 1'b1;
        hold_ready   <= 1'b1;
        hold_commit  <= 1'b0;
        hold_installed <= 1'b0;
        hold_desc    <= written;
        hold_context <= s[10].context_index;
        hold_source  <= s[10].source;
        hold_oldest  <= (s[10].op == WALK_ANY) | s[10].refresh;
      end

      // Second offer: filed into the second hold, or dropped after A's
      // cancel, in which case its context is freed here.
      if (s[10].valid & (s[10].pass == PASS_WALK) & s[10].offer) begin
        second_drop <= 1'b0;
      end
      if (write_context & s[10].hold & s[10].offer) begin
        if (second_drop | (verdict_take & verdict_head_candidate & two_offer & ~verdict_head_commit)) begin
          context_used[s[10].context_index] <= 1'b0;
          context_lock[s[10].context_index] <= 1'b0;
        end else begin
          second_valid   <= 1'b1;
          second_desc    <= written;
          second_context <= s[10].context_index;
          second_source  <= s[10].source;
        end
      end
      if (root_install & root_shadow_ready & ~root_write) begin
        hold_installed <= 1'b1;
        install_clean  <= 1'b1;
      end else if ((root_write & ~root_silent) | (s[2].valid & s[2].installed)) begin
        install_clean  <= 1'b0;
      end
      if (issue_pass) begin
        if (issue.last) begin
          context_lock[pass_context] <= 1'b0;
        end
        if (pass_urgent) begin
          hold_valid <= 1'b0;
          hold_ready <= 1'b0;
        end
      end
      if (pass_finish) begin
        context_used[s[7].context_index] <= 1'b0;
      end
      if (taken_release) begin
        taken_valid <= 1'b0;
      end
      if (verdict_take & verdict_head_candidate) begin
        if (verdict_head_commit) begin
          hold_commit <= 1'b1;
          // Once R has passed stage 7 the entry and nodes are freed at once
          if (~commit_frees) begin
            taken_valid <= 1'b1;
          end
          taken_entry <= hold_desc.head;
          taken_node  <= hold_desc.node;
          for (int level = 1; level <= 4; level++) begin
            taken_level[level] <= ~hold_desc.renewed[level].valid;
          end
        end else if (~two_offer) begin
          hold_valid <= 1'b0;
          hold_ready <= 1'b0;
          context_used[hold_context] <= 1'b0;
          context_lock[hold_context] <= 1'b0;
        end
      end

      // A's verdict after R was answered with two offers
      if (s[7].valid & (s[7].pass == PASS_WALK) & s[7].offer) begin
        offer_passed  <= two_offer & ~(verdict_take & verdict_head_candidate);
        offer_decided <= 1'b0;
      end
      if (issue.valid & issue.offer) begin
        two_offer   <= 1'b1;
        insert_wait <= 1'b1;
      end
      if (s[2].valid & s[2].offer & abort) begin
        two_offer   <= 1'b0;
        insert_wait <= 1'b0;
      end
      if (verdict_take & verdict_head_candidate & two_offer) begin
        two_offer     <= 1'b0;
        insert_wait   <= 1'b0;
        offer_passed  <= 1'b0;
        offer_decided <= ~offer_reached;
        offer_commit  <= verdict_head_commit;
        if (verdict_head_commit) begin
          promote_due <= 1'b1;
        end else if (second_valid) begin
          second_valid <= 1'b0;
          context_used[second_context] <= 1'b0;
          context_lock[second_context] <= 1'b0;
        end else begin
          second_drop <= offer_pending & ~(s[10].valid & (s[10].pass == PASS_WALK) & s[10].offer);
        end
      end

      // B becomes the held candidate once A's rewrite has left the hold,
      // and is read again before its own verdict is taken.
      if (promote_due & second_valid & ~hold_valid) begin
        promote_due    <= 1'b0;
        second_valid   <= 1'b0;
        hold_valid     <= 1'b1;
        hold_ready     <= 1'b0;
        hold_commit    <= 1'b0;
        hold_installed <= 1'b0;
        hold_desc      <= second_desc;
        hold_context   <= second_context;
        hold_source    <= second_source;
        hold_oldest    <= 1'b1;
        refresh_due    <= 1'b1;
      end else if (promote_due & ~second_valid & ~offer_pending) begin
        promote_due <= 1'b0;
      end
      if (issue.valid & issue.refresh) begin
        refresh_due <= 1'b0;
      end

      branch_valid <= hold_valid & hold_ready & hold_oldest & root_shadow_ready;
      if (~hold_valid | ~hold_ready) begin
        hold_age <= '0;
      end else if (hold_age != 4'hf) begin
        hold_age <= hold_age + 4'd1;
      end
      branch       <= branch_next;

      // Cached candidate
      if (s[7].valid & (s[7].pass == PASS_WALK) & walk_hold & ~s[7].offer) begin
        hold_reply <= {reply_stamp, reply_src, reply_handle, reply_len};
      end
      if (cache_reply) begin
        hold_valid   <= 1'b1;
        hold_ready   <= 1'b1;
        hold_commit  <= 1'b0;
        hold_context <= context_free;
      end
      // A fixed-tag candidate is not the slice's oldest and is never cached
      if (hold_source_checked) begin
        cache_valid <= 1'b0;
      end else if (verdict_take & verdict_head_candidate & ~verdict_head_commit & hold_oldest & ~two_offer) begin
        cache_valid <= 1'b1;
      end else if (cache_reply | search_start
                   | (issue.valid & (issue.pass == PASS_WALK) & (issue.source == hold_source))) begin
        cache_valid <= 1'b0;
      end

      // Verdict queue
      if (verdict_push | cache_reply) begin
        verdict_candidate[verdict_write] <= verdict_push_candidate | cache_reply;
        verdict_decided[verdict_write]   <= 1'b0;
        verdict_write                    <= verdict_write + 4'd1;
      end
      if (cmt_valid) begin
        verdict_decided[verdict_mark] <= 1'b1;
        verdict_commit[verdict_mark]  <= cmt_commit;
        verdict_mark                  <= verdict_mark + 4'd1;
      end
      if (verdict_take & verdict_head_candidate & two_offer & ~verdict_head_commit & offer_reached) begin
        verdict_candidate[verdict_read + 4'd1] <= 1'b1;
      end
      if (verdict_take) begin
        verdict_read <= verdict_read + 4'd1;
      end
      verdict_count <= verdict_count + {4'd0, verdict_push | cache_reply} - {4'd0, verdict_take};

      // Reply
      rsp_valid <= reply_load | cache_reply;
      if (reply_load) begin
        rsp_kind   <= reply_kind;
        rsp_stamp  <= reply_stamp;
        rsp_src    <= reply_src;
        rsp_handle <= reply_handle;
        rsp_len    <= reply_len;
        rsp_any    <= s[7].any_source;
        rsp_second <= s[7].offer;
      end else if (cache_reply) begin
        rsp_kind   <= KIND_MATCHED;
        {rsp_stamp, rsp_src, rsp_handle, rsp_len} <= hold_reply;
        rsp_any    <= 1'b1;
        rsp_second <= 1'b0;
      end

      // Oldest report
      insert_count <= insert_count
                    + {{CW{1'b0}}, insert_started}
                    - {{CW{1'b0}}, (walk_finish | pass_finish) & finish_insert};
      if (insert_started) begin
        if (~pending_valid) begin
          pending_valid <= 1'b1;
          pending_stamp <= s[1].stamp;
        end
      end else if ((insert_count == '0) & root_settled) begin
        pending_valid <= 1'b0;
      end
      if (root_settled) begin
        report_valid <= root_oldest_valid;
        report_stamp <= root_oldest_stamp;
      end
      sts_oldest_valid <= report_valid | pending_valid;
      if (report_valid & (~pending_valid | older(report_stamp, pending_stamp))) begin
        sts_oldest_stamp <= report_stamp;
      end else if (pending_valid) begin
        sts_oldest_stamp <= pending_stamp;
      end

      linger <= busy_now ? 2'd3 : ((linger != 2'd0) ? linger - 2'd1 : 2'd0);
    end
  end

  assign sts_count    = live_count;
  assign head_retire  = reply_load | cache_reply;

  assign busy_now = head_valid | |context_used | ~pipeline_empty | (verdict_count != 5'd0)
                  | second_valid | promote_due | refresh_due
                  | ~root_idle | rsp_valid | (search_state != SEARCH_IDLE) | pending_valid;
  assign busy = busy_now | (linger != 2'd0);

endmodule
