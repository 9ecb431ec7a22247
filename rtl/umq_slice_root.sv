// ===========================================================================
// umq_slice_root.sv  Root node flops and oldest SRC node
// ===========================================================================

module umq_slice_root (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_valid,
  input  logic         write_silent,
  input  logic         write_shadow,
  input  logic         mask_keep,
  input  logic [5:0]   write_node,
  input  logic [2:0]   write_child,
  input  logic [7:0]   write_child_valid,
  input  logic [191:0] write_child_stamp,
  output logic [63:0]  node_valid,
  output logic         oldest_valid,
  output logic [5:0]   oldest_node,
  output logic [2:0]   oldest_child,
  output logic [23:0]  oldest_stamp,
  output logic         idle,
  input  logic         install,
  input  logic         install_valid,
  input  logic [23:0]  install_stamp,
  output logic         shadow_ready,
  output logic         masked_valid,
  output logic [5:0]   masked_node,
  output logic [2:0]   masked_child,
  output logic [23:0]  masked_stamp
);

  // The written node, then its group of eight nodes, then the eight groups
  // are reduced, one step per cycle. Each step compares all 28 pairs side by
  // side and selects the one entry that is older than every other.
  //
  // A shadow write is an any-source candidate's SRC word with the
  // candidate's child left out. It runs the same steps without changing the
  // root and keeps the node, group and root results. At the commit, the
  // child's new stamp is picked against each of them in one step and
  // installed, so the root has settled at once. A real write after the
  // shadow makes it stale. A silent write is the commit's own SRC write
  // after an install: it updates the valid bit alone.
  typedef struct packed {
    logic        valid;
    logic [2:0]  index;
    logic [23:0] stamp;
  } pick_t;

  function automatic logic older(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return ~difference[23];
  endfunction

  function automatic pick_t pick(input pick_t a, input pick_t b);
    return (b.valid & (~a.valid | older(b.stamp, a.stamp))) ? b : a;
  endfunction

  function automatic pick_t pick8(input pick_t [7:0] entry);
    logic [7:0][7:0] beats;
    logic            wins;
    pick_t           result;
    beats = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        beats[i][j] = entry[i].valid & (~entry[j].valid | older(entry[i].stamp, entry[j].stamp));
        beats[j][i] = entry[j].valid & ~beats[i][j];
      end
    end
    result = '0;
    for (int i = 0; i < 8; i++) begin
      wins = entry[i].valid;
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          wins = wins & beats[i][j];
        end
      end
      if (wins) begin
        result = entry[i];
      end
    end
    return result;
  endfunction

  logic [63:0][23:0] node_stamp;
  logic [63:0][2:0]  node_child;
  pick_t [7:0]  group_best;
  logic [7:0][2:0]   group_child;

  logic         capture_valid;
  logic         capture_shadow;
  logic [5:0]   capture_node;
  logic [2:0]   capture_child_index;
  pick_t [7:0]  capture_child;

  logic         group_pending;
  logic         group_shadow;
  logic [2:0]   group_select;
  pick_t [7:0]  member;

  logic         top_pending;
  logic         top_shadow;
  pick_t [7:0]  top_input;
  logic [7:0][2:0]   top_members;
  logic [7:0][2:0]   top_children;

  logic         shadow_live;
  logic [5:0]   shadow_node;
  pick_t        shadow_best;
  pick_t        shadow_group;
  logic [2:0]   shadow_group_child;
  // The shadow's word, kept current by every write of its node, so that
  // the shadow can be reduced again once a write has made it stale.
  logic         mask_valid;
  logic [5:0]   mask_node;
  logic [2:0]   mask_child;
  pick_t [7:0]  mask_word;
  logic         mask_rerun;

  logic         post_valid;
  logic [5:0]   post_node;
  logic [2:0]   post_child;
  logic [23:0]  post_stamp;

  // Node step, with the group's members taken for the next step
  pick_t       node_best;
  pick_t [7:0] member_next;
  assign node_best = pick8(capture_child);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      member_next[i].valid = node_valid[{capture_node[5:3], 3'(i)}];
      member_next[i].index = 3'(i);
      member_next[i].stamp = node_stamp[{capture_node[5:3], 3'(i)}];
      if (capture_node[2:0] == 3'(i)) begin
        member_next[i].valid = node_best.valid;
        member_next[i].stamp = node_best.stamp;
      end
    end
  end

  // Group step
  pick_t      group_result;
  logic [2:0] group_result_child;
  assign group_result = pick8(member);
  always_comb begin
    group_result_child = node_child[{group_select, group_result.index}];
    if (group_shadow & (shadow_node[2:0] == group_result.index)) begin
      group_result_child = shadow_best.index;
    end
  end

  // Top step, from the eight group results registered by the group step
  pick_t      top_result;
  logic [2:0] top_member;
  logic [2:0] top_child;
  assign top_result = pick8(top_input);
  assign top_member = top_members[top_result.index];
  assign top_child  = top_children[top_result.index];

  // Commit outcome from the shadow. Each shadow result already covers the
  // results below it, so each level needs one compare with the child.
  pick_t      install_child;
  pick_t      install_node;
  pick_t      install_member;
  pick_t      install_group;
  pick_t      install_top;
  pick_t      install_root;
  pick_t      post_root;
  logic       install_root_is_node;
  logic [2:0] install_group_child;

  always_comb begin
    install_child.valid  = install_valid;
    install_child.index  = capture_child_index;
    install_child.stamp  = install_stamp;
    install_node         = pick(shadow_best, install_child);
    install_member.valid = install_valid;
    install_member.index = shadow_node[2:0];
    install_member.stamp = install_stamp;
    install_group        = pick(shadow_group, install_member);
    install_group_child  = (install_valid & (install_group.index == shadow_node[2:0])
                            & (install_group.stamp == install_stamp)) ? capture_child_index : shadow_group_child;
    post_root.valid      = post_valid;
    post_root.index      = 3'd0;
    post_root.stamp      = post_stamp;
    install_top.valid    = install_valid;
    install_top.index    = 3'd1;
    install_top.stamp    = install_stamp;
    install_root         = pick(post_root, install_top);
    install_root_is_node = install_valid & (install_root.index == 3'd1);
  end

  assign idle         = ~capture_valid & ~group_pending & ~top_pending;
  assign shadow_ready = shadow_live & idle;
  assign mask_rerun   = mask_valid & mask_keep & ~shadow_live & idle & ~write_valid & ~write_shadow & ~install;

  // The shadow's root result is the root without the candidate's child,
  // where the second offer of two is looked for.
  assign masked_valid = post_valid;
  assign masked_node  = post_node;
  assign masked_child = post_child;
  assign masked_stamp = post_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid          <= '0;
      group_best          <= '0;
      capture_valid       <= 1'b0;
      capture_shadow      <= 1'b0;
      capture_node        <= '0;
      capture_child_index <= '0;
      capture_child       <= '0;
      group_pending       <= 1'b0;
      group_shadow        <= 1'b0;
      group_select        <= '0;
      member              <= '0;
      top_pending         <= 1'b0;
      top_shadow          <= 1'b0;
      top_input           <= '0;
      for (int i = 0; i < 8; i++) begin
        top_members[i]  <= '0;
        top_children[i] <= '0;
      end
      shadow_live         <= 1'b0;
      mask_valid          <= 1'b0;
      mask_node           <= '0;
      mask_child          <= '0;
      mask_word           <= '0;
      shadow_node         <= '0;
      shadow_best         <= '0;
      shadow_group        <= '0;
      shadow_group_child  <= '0;
      post_valid          <= 1'b0;
      post_node           <= '0;
      post_child          <= '0;
      post_stamp          <= '0;
      oldest_valid        <= 1'b0;
      oldest_node         <= '0;
      oldest_child        <= '0;
      oldest_stamp        <= '0;
      for (int i = 0; i < 64; i++) begin
        node_stamp[i] <= '0;
        node_child[i] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        group_child[i] <= '0;
      end
    end else begin
      // Capture. The valid bit follows the write at once, so the next pass
      // that reads this node trusts the word it has just written.
      capture_valid  <= (write_valid & ~write_silent) | write_shadow | mask_rerun;
      capture_shadow <= write_shadow | mask_rerun;
      if (write_valid) begin
        node_valid[write_node] <= |write_child_valid;
      end
      if (write_shadow) begin
        capture_child_index <= write_child;
      end
      if (write_valid | write_shadow) begin
        capture_node <= write_node;
        for (int i = 0; i < 8; i++) begin
          capture_child[i].valid <= write_child_valid[i];
          capture_child[i].index <= 3'(i);
          capture_child[i].stamp <= write_child_stamp[24*i +: 24];
        end
      end else if (mask_rerun) begin
        capture_node        <= mask_node;
        capture_child       <= mask_word;
        capture_child_index <= mask_child;
      end

      // Masked word
      if (write_shadow) begin
        mask_valid <= 1'b1;
        mask_node  <= write_node;
        mask_child <= write_child;
      end
      if (write_shadow | (write_valid & (write_node == mask_node))) begin
        for (int i = 0; i < 8; i++) begin
          mask_word[i].valid <= write_child_valid[i] & ~(3'(i) == (write_shadow ? write_child : mask_child));
          mask_word[i].index <= 3'(i);
          mask_word[i].stamp <= write_child_stamp[24*i +: 24];
        end
      end

      // Node
      group_pending <= capture_valid;
      group_shadow  <= capture_shadow;
      if (capture_valid) begin
        if (capture_shadow) begin
          shadow_node <= capture_node;
          shadow_best <= node_best;
        end else begin
          node_stamp[capture_node] <= node_best.stamp;
          node_child[capture_node] <= node_best.index;
        end
        group_select <= capture_node[5:3];
        member       <= member_next;
      end

      // Group
      top_pending <= group_pending;
      top_shadow  <= group_shadow;
      if (group_pending) begin
        for (int i = 0; i < 8; i++) begin
          top_input[i]       <= group_best[i];
          top_input[i].index <= 3'(i);
          top_members[i]     <= group_best[i].index;
          top_children[i]    <= group_child[i];
        end
        top_input[group_select]       <= group_result;
        top_input[group_select].index <= group_select;
        top_members[group_select]     <= group_result.index;
        top_children[group_select]    <= group_result_child;
        if (group_shadow) begin
          shadow_group       <= group_result;
          shadow_group_child <= group_result_child;
        end else begin
          group_best[group_select]  <= group_result;
          group_child[group_select] <= group_result_child;
        end
      end

      // Top
      if (top_pending) begin
        if (top_shadow) begin
          post_valid <= top_result.valid;
          post_node  <= {top_result.index, top_member};
          post_child <= top_child;
          post_stamp <= top_result.stamp;
        end else begin
          oldest_valid <= top_result.valid;
          oldest_node  <= {top_result.index, top_member};
          oldest_child <= top_child;
          oldest_stamp <= top_result.stamp;
        end
      end

      // Shadow outcome
      if (write_shadow | mask_rerun) begin
        shadow_live <= 1'b1;
      end else if ((write_valid & ~write_silent) | install) begin
        shadow_live <= 1'b0;
      end
      if (install & shadow_ready) begin
        node_stamp[shadow_node]       <= install_node.stamp;
        node_child[shadow_node]       <= install_node.index;
        group_best[shadow_node[5:3]]  <= install_group;
        group_child[shadow_node[5:3]] <= install_group_child;
        oldest_valid <= install_root.valid;
        oldest_stamp <= install_root.stamp;
        oldest_node  <= install_root_is_node ? shadow_node : post_node;
        oldest_child <= install_root_is_node ? capture_child_index : post_child;
      end
    end
  end

endmodule
