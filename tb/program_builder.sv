// ============================================================================
// program_builder.sv
// Programs and page tables for each bench run
// ============================================================================

`timescale 1ns / 1ps

package program_builder;

  import fetch_model::*;

  typedef struct {
    pc_t at;
    pc_t resume;
  } distant_jump_t;

  class program_builder;
    program_image image;
    random_source random;
    vpn_t         base_vpn;
    int           pages_used;
    bit           ppn_used [ppn_t];
    bit           set_used [int];
    pc_t          start_pc;
    pc_t          loop_entries [$];
    pc_t          loop_exits [$];
    pc_t          wide [$];
    pc_t          ring [$];
    pc_t          ring_steps [$];
    line_t        loop_lines [$];
    pc_t          labels [string];
    bit           jump_rows [int];
    distant_jump_t    distant_jumps [$];
    vpn_t         stub_pages [$];
    pc_t          stub_cursor [$];
    string        error;

    function new(program_image image, random_source random);
      this.image = image;
      this.random = random;
      base_vpn   = {random.next() >> 37} << 9;
      pages_used = 0;
      error      = "";
    endfunction

    // ========================================================================
    // Pages
    // ========================================================================

    // Bit 0 of the page number is VA[12] and bit 0 of the frame is PA[12], so
    // a crossed page puts its lines in other sets than their physical addresses.
    function vpn_t add_page(int parity = -1, int crossed = -1, bit walk = 0, bit demand = 0);
      vpn_t vpn;
      ppn_t ppn;
      vpn = base_vpn + vpn_t'(pages_used);
      pages_used++;
      if (parity >= 0 && vpn[0] != parity[0]) begin
        vpn = base_vpn + vpn_t'(pages_used);
        pages_used++;
      end
      if (crossed < 0)
        crossed = random.below(2);
      do begin
        ppn    = ppn_t'(random.next());
        ppn[0] = crossed[0] ? ~vpn[0] : vpn[0];
      end while (ppn_used.exists(ppn));
      ppn_used[ppn] = 1'b1;
      image.map_page(vpn, ppn, walk, demand);
      return vpn;
    endfunction

    function pc_t block_pc(vpn_t vpn, int set, int half, int slot);
      return {vpn, set[5:0], half[0], slot[2:0]};
    endfunction

    function bit within_branch_reach(pc_t from, pc_t to);
      return longint'(to) - longint'(from) < 1024 && longint'(from) - longint'(to) <= 1024;
    endfunction

    function int free_set(int parity = -1);
      int set;
      do begin
        set = random.below(128);
      end while (set_used.exists(set) || (parity >= 0 && set[6] != parity[0]));
      set_used[set] = 1'b1;
      return set;
    endfunction

    function void check_inside(vpn_t first, int count);
      if (vpn_of(image.cursor) >= first + vpn_t'(count) || vpn_of(image.cursor) < first)
        error = $sformatf("code ran past its pages at %s", pc_text(image.cursor));
    endfunction

    function branch_rule random_rule();
      branch_rule rule;
      case (random.below(5))
        0:       rule = new(RULE_ALWAYS);
        1:       rule = new(RULE_NEVER);
        2:       rule = new(RULE_ALTERNATE);
        3:       rule = new(RULE_LOOP, random.range(2, 5));
        default: rule = new(RULE_PATTERN, random.range(3, 8), 32'(random.next()));
      endcase
      return rule;
    endfunction

    // ========================================================================
    // Trained loop of blocks
    // ========================================================================

    // Each block sits alone in a set of its own and leaves by jal for the next.
    // With varied slots the entry and exit slots differ from block to block,
    // and with mixed exits block 1 leaves by a conditional branch that is
    // always taken and block 2 by an indirect jump.
    function void build_loop(int blocks, bit varied_slots, bit branches, bit mixed_exits = 0);
      vpn_t       pages [2][2];
      int         set;
      int         entry_slot [$];
      int         exit_slot [$];
      branch_rule rule;
      pc_t        at;
      pc_t        entry;
      int         first;
      for (int parity = 0; parity < 2; parity++)
        for (int index = 0; index < 2; index++)
          pages[parity][index] = add_page(parity, index);
      set = random.below(128);
      for (int index = 0; index < blocks; index++) begin
        entry_slot.push_back(varied_slots ? random.range(0, 3) : 0);
        exit_slot.push_back(varied_slots ? random.range(entry_slot[index] + 2, 7) : 7);
        while (set_used.exists(set))
          set = (set + 37) % 128;
        entry = block_pc(pages[set / 64][index % 2], set, index % 2, entry_slot[index]);

        // The always-taken branch of block 1 must reach block 2, and any set
        // of block 1's own page does.
        if (mixed_exits && index == 2) begin
          first = set;
          for (int step = 0; step < 256; step++) begin
            set   = (first + 37 * (step / 2)) % 128;
            entry = block_pc(pages[set / 64][step % 2], set, 0, entry_slot[index]);
            if (!set_used.exists(set)
                && within_branch_reach(pc_offset(loop_entries[1], exit_slot[1] - entry_slot[1]),
                                       entry))
              break;
          end
        end
        set_used[set] = 1'b1;
        loop_entries.push_back(entry);
        loop_lines.push_back(image.line_of(entry));
        set = (set + 37) % 128;
      end
      for (int index = 0; index < blocks; index++) begin
        image.cursor = loop_entries[index];
        if (branches && exit_slot[index] - entry_slot[index] >= 3) begin
          at = image.reserve();
          image.emit_alu(1);
          rule = random_rule();
          image.place_branch(at, image.cursor, rule);
        end
        while (image.cursor[2:0] < exit_slot[index])
          image.emit_alu(1);
        if (mixed_exits && index == 1) begin
          rule = new(RULE_ALWAYS);
          loop_exits.push_back(image.branch(loop_entries[index + 1], rule));
        end else if (mixed_exits && index == 2) begin
          loop_exits.push_back(image.indirect('{loop_entries[index + 1]}));
        end else begin
          loop_exits.push_back(image.jump(loop_entries[(index + 1) % blocks]));
        end
      end
      start_pc = loop_entries[0];
    endfunction

    // ========================================================================
    // Spokes visited from the loop
    // ========================================================================

    // A spoke fills one line and jumps back to the loop from its last slot.
    function pc_t add_spoke(string name, int set = -1, int crossed = -1, bit demand = 0);
      vpn_t vpn;
      if (set < 0)
        set = free_set();
      vpn          = add_page(set / 64, crossed, 1'b0, demand);
      image.cursor = block_pc(vpn, set, 0, 0);
      labels[name] = image.cursor;
      image.emit_alu(15);
      void'(image.jump(start_pc));
      return labels[name];
    endfunction

    // A spoke of two blocks whose second block leaves for the loop by an
    // indirect jump from slot 7. The BTB row is bits 6:0 of the block
    // address, which no other spoke's jump shares, so no later write can
    // replace the jump's entry.
    function pc_t add_jump_spoke(string name);
      int   set;
      vpn_t vpn;
      do begin
        set = free_set();
      end while (jump_rows.exists(set % 64));
      jump_rows[set % 64] = 1'b1;
      vpn          = add_page(set / 64);
      image.cursor = block_pc(vpn, set, 0, 0);
      labels[name] = image.cursor;
      image.emit_alu(15);
      void'(image.indirect('{start_pc}));
      return labels[name];
    endfunction

    // Spokes of one set, each leaving for the next and the last for the loop.
    function void add_spoke_chain(string name, int count, int set);
      pc_t entries [$];
      vpn_t vpn;
      for (int index = 0; index < count; index++) begin
        vpn = add_page(set / 64);
        entries.push_back(block_pc(vpn, set, 0, 0));
        labels[$sformatf("%s%0d", name, index)] = entries[index];
      end
      for (int index = 0; index < count; index++) begin
        image.cursor = entries[index];
        image.emit_alu(15);
        void'(image.jump(index + 1 < count ? entries[index + 1] : start_pc));
      end
    endfunction

    // ========================================================================
    // Throughput workload
    // ========================================================================

    function void build_workload(int blocks);
      build_loop(blocks, 1'b0, 1'b0);
    endfunction

    // ========================================================================
    // Long branchless run
    // ========================================================================

    function void build_branchless(int blocks);
      vpn_t first;
      pc_t  entry;
      first = add_page(-1, 1);
      void'(add_page(-1, 0));
      void'(add_page(-1, 1));
      entry        = {first, 10'd0} + pc_t'(1024 - blocks * 4 - random.range(1, 5));
      image.cursor = entry;
      image.emit_alu(blocks * 8 - 1);
      void'(image.jump(entry));
      start_pc = entry;
      check_inside(first, 3);
    endfunction

    // ========================================================================
    // Loops of predictor training
    // ========================================================================

    // Two blocks whose branches alternate, so counters and next-line entries
    // are written again on almost every pass.
    function void build_training_loops(int training_passes, int wide_passes, int tight_passes,
                                       int lower_macro_passes, int ring_passes);
      vpn_t       vpn;
      pc_t        first;
      pc_t        second;
      pc_t        at;
      branch_rule rule;
      vpn = add_page();
      void'(add_page());
      void'(add_page());

      // Alternating two-block loop
      first              = {vpn, 10'd0} + pc_t'(random.range(1, 40) * 8);
      second             = pc_offset(first, 8 * random.range(2, 20));
      labels["training"] = first;
      image.cursor       = first;
      image.emit_alu(2);
      at = image.reserve();
      image.emit_alu(2);
      rule = new(RULE_ALTERNATE);
      image.place_branch(at, pc_offset(at, 3), rule);
      image.emit_alu(2);
      void'(image.jump(second));
      image.cursor = second;
      image.emit_alu(1);
      at = image.reserve();
      image.emit_alu(3);
      rule = new(RULE_PATTERN, 3, 32'b011);
      image.place_branch(at, pc_offset(at, 4), rule);
      image.emit_alu(1);
      rule = new(RULE_LOOP, training_passes);
      void'(image.branch(first, rule));
      image.emit_alu(1);

      // Five blocks with two branches each, leaving by a taken branch, an
      // indirect jump, a call, a return and the loop branch
      wide = {image.cursor, pc_offset(image.cursor, 8 * 4), pc_offset(image.cursor, 8 * 8),
              pc_offset(image.cursor, 8 * 15), pc_offset(image.cursor, 8 * 9)};
      labels["wide"] = wide[0];
      image.cursor = wide[0];
      wide_block();
      rule = new(RULE_ALWAYS);
      void'(image.branch(wide[1], rule));
      image.cursor = wide[1];
      wide_block();
      void'(image.indirect('{wide[2]}));
      image.cursor = wide[2];
      wide_block();
      void'(image.jump(wide[3], 1'b1));
      image.cursor = wide[3];
      wide_block();
      void'(image.return_jump());
      image.cursor = wide[4];
      wide_block();
      rule = new(RULE_LOOP, wide_passes);
      void'(image.branch(wide[0], rule));
      void'(image.jump(pc_offset(wide[0], 8 * 16)));
      image.cursor = pc_offset(wide[0], 8 * 16);

      // One block with two branches
      labels["tight"] = image.cursor;
      image.emit_alu(3);
      at = image.reserve();
      image.emit_alu(2);
      rule = new(RULE_NEVER);
      image.place_branch(at, pc_offset(at, 2), rule);
      image.emit_alu(1);
      rule = new(RULE_LOOP, tight_passes);
      void'(image.branch(labels["tight"], rule));
      labels["tight_end"] = image.cursor;
      image.emit_alu(3);
      at = image.reserve();
      start_pc = first;
      check_inside(vpn, 3);
      build_lower_macro_loop(lower_macro_passes);
      image.place_jump(at, labels["lower_macro"]);
      build_indirect_ring(ring_passes, first);
    endfunction

    // Two blocks, the first of which leaves by its last slot, so bit 8 of the
    // history of the second is 0 and its counters sit in macro 0. The second
    // holds a branch in slot 0 that is never taken and the loop branch in
    // slot 3, ten words back into the first.
    function void build_lower_macro_loop(int passes);
      vpn_t       vpn;
      pc_t        block;
      pc_t        at;
      branch_rule rule;
      vpn                   = add_page();
      block                 = {vpn, 10'd0} + pc_t'(8 * random.range(1, 100));
      labels["lower_macro"] = pc_offset(block, 1);
      image.cursor          = labels["lower_macro"];
      image.emit_alu(7);
      at = image.reserve();
      image.emit_alu(2);
      rule = new(RULE_LOOP, passes);
      void'(image.branch(labels["lower_macro"], rule));
      image.emit_alu(3);
      rule = new(RULE_NEVER);
      image.place_branch(at, pc_offset(at, 5), rule);
      labels["lower_macro_end"] = image.reserve();
      check_inside(vpn, 1);
    endfunction

    // Four blocks of one cache set and one BTB row, each leaving by an
    // indirect jump, so the lines fill the four ways in turn and the four
    // jumps need all four BTB ways. Each jump leads through three blocks of
    // other sets to the next, so its BTB write lands before it runs again.
    // The fourth jump leaves the ring after the given passes.
    function void build_indirect_ring(int passes, pc_t resume);
      vpn_t vpn [4];
      int   parity;
      int   set;
      int   half;
      bit   taken_sets [int];
      pc_t  steps [4][$];
      pc_t  targets [$];
      image.cursor        = pc_offset(labels["lower_macro_end"], 1);
      labels["ring_exit"] = image.cursor;
      image.emit_alu(1);
      void'(image.jump(resume));
      parity = random.below(2);
      foreach (image.code[index])
        taken_sets[int'(image.code[index][10:4])] = 1'b1;
      do begin
        set  = parity * 64 + random.below(64);
        half = random.below(2);
      end while (taken_sets.exists(set));
      taken_sets[set] = 1'b1;
      for (int index = 0; index < 4; index++) begin
        vpn[index] = add_page(parity);
        ring.push_back(block_pc(vpn[index], set, half, 0));
      end

      // Blocks of other sets between the jumps
      for (int index = 0; index < 4; index++) begin
        for (int step = 0; step < 3; step++) begin
          do begin
            set = parity * 64 + random.below(64);
          end while (taken_sets.exists(set));
          taken_sets[set] = 1'b1;
          steps[index].push_back(block_pc(vpn[index], set, 0, 0));
          ring_steps.push_back(steps[index][step]);
        end
      end
      image.place_jump(labels["lower_macro_end"], ring[0]);
      for (int index = 0; index < 4; index++) begin
        image.cursor = ring[index];
        image.emit_alu(7);
        targets = {};
        if (index < 3) begin
          targets.push_back(steps[index][0]);
        end else begin
          for (int pass = 1; pass < passes; pass++)
            targets.push_back(steps[index][0]);
          targets.push_back(labels["ring_exit"]);
        end
        void'(image.indirect(targets));
        for (int step = 0; step < 3; step++) begin
          image.cursor = steps[index][step];
          image.emit_alu(7);
          if (step < 2)
            void'(image.jump(steps[index][step + 1]));
          else
            void'(image.jump(ring[(index + 1) % 4]));
        end
      end
    endfunction

    // Seven slots with a branch in slot 3 that is never taken.
    function void wide_block();
      pc_t        at;
      branch_rule rule;
      image.emit_alu(3);
      at   = image.reserve();
      rule = new(RULE_NEVER);
      image.emit_alu(3);
      image.place_branch(at, pc_offset(at, 3), rule);
    endfunction

    // ========================================================================
    // Random programs
    // ========================================================================

    function void build_random(int function_count, int main_items, int walk_percent,
                               bit demand_stub);
      vpn_t      first;
      pc_t       entries [$];
      pc_t       callees [$];
      pc_t       main;
      distant_jump_t distant;
      first = add_page(-1, -1, random.chance(walk_percent));
      for (int index = 1; index < 4; index++)
        void'(add_page(-1, -1, random.chance(walk_percent)));
      stub_pages.push_back(add_page(-1, -1, random.chance(walk_percent)));
      stub_pages.push_back(add_page(-1, -1, 1'b0, demand_stub));
      foreach (stub_pages[index])
        stub_cursor.push_back({stub_pages[index], 10'(random.range(0, 60))});
      image.cursor = {first, 10'd0} + pc_t'(random.range(0, 120));

      // Functions, deepest first
      entries = {};
      for (int index = 0; index < function_count; index++)
        entries.push_back('0);
      for (int index = function_count - 1; index >= 0; index--) begin
        image.cursor   = pc_offset(image.cursor, random.range(0, 48));
        entries[index] = image.cursor;
        callees        = {};
        for (int callee = index + 1; callee < function_count; callee++)
          callees.push_back(entries[callee]);
        emit_body(random.range(2, 5), callees, 1);
        void'(image.return_jump());
      end

      // Main loop
      image.cursor = pc_offset(image.cursor, random.range(0, 48));
      main         = image.cursor;
      emit_body(main_items, entries, 0);
      if (demand_stub && distant_jumps.size() == 0) begin
        distant.at     = image.reserve();
        distant.resume = image.cursor;
        distant_jumps.push_back(distant);
      end
      image.emit_alu(1);
      void'(image.jump(main));
      check_inside(first, 4);

      // Distant stubs
      foreach (distant_jumps[index])
        place_stub(distant_jumps[index], demand_stub && index == 0);
      start_pc = main;
    endfunction

    function void place_stub(distant_jump_t distant, bit on_demand_page);
      int page;
      page               = on_demand_page ? 1 : 0;
      image.cursor       = pc_offset(stub_cursor[page], random.range(0, 60));
      image.place_jump(distant.at, image.cursor);
      image.emit_alu(random.range(1, 6));
      void'(image.jump(distant.resume));
      stub_cursor[page]  = image.cursor;
      check_inside(stub_pages[page], 1);
    endfunction

    function void emit_body(int items, pc_t callees [$], bit inside_function);
      pc_t        at;
      pc_t        head;
      pc_t        targets [$];
      pc_t        pads [$];
      pc_t        joins [$];
      branch_rule rule;
      distant_jump_t  distant;
      int         choice;
      int         count;
      for (int item = 0; item < items; item++) begin
        choice = random.below(100);
        if (choice < 22) begin
          image.emit_alu(random.range(1, 12));
        end else if (choice < 42) begin
          at = image.reserve();
          image.emit_alu(random.range(1, 6));
          image.place_branch(at, image.cursor, random_rule());
        end else if (choice < 54) begin
          head = image.cursor;
          image.emit_alu(random.range(1, 8));
          if (random.chance(40)) begin
            at = image.reserve();
            image.emit_alu(random.range(1, 3));
            image.place_branch(at, image.cursor, random_rule());
          end
          rule = new(RULE_LOOP, random.range(2, 5));
          void'(image.branch(head, rule));
        end else if (choice < 70 && callees.size() > 0) begin
          void'(image.jump(callees[random.below(callees.size())], 1'b1));
        end else if (choice < 80) begin
          at    = image.reserve();
          pads  = {};
          joins = {};
          count = random.range(2, 3);
          for (int pad = 0; pad < count; pad++) begin
            pads.push_back(image.cursor);
            image.emit_alu(random.range(1, 4));
            joins.push_back(image.reserve());
          end
          image.emit_alu(1);
          foreach (joins[index])
            image.place_jump(joins[index], image.cursor);
          targets = {};
          count   = random.range(2, 6);
          for (int index = 0; index < count; index++)
            targets.push_back(pads[random.below(pads.size())]);
          image.place_indirect(at, targets);
        end else if (choice < 87 && callees.size() > 0) begin
          targets = {};
          count   = random.range(1, 4);
          for (int index = 0; index < count; index++)
            targets.push_back(callees[random.below(callees.size())]);
          void'(image.indirect(targets, 1'b1));
        end else if (!inside_function) begin
          distant.at     = image.reserve();
          distant.resume = image.cursor;
          distant_jumps.push_back(distant);
        end else begin
          image.emit_alu(random.range(1, 4));
        end
      end
    endfunction

    // ========================================================================
    // Calls around lines that move between ways
    // ========================================================================

    // The call block shares its set and half with eight evicting lines, each
    // of which also holds a call in slot 3, so a stale way still predecodes a
    // call in the slot of the real one.
    function void build_calls();
      int   set;
      int   half;
      vpn_t other;
      pc_t  call_block;
      pc_t  evict [$];
      pc_t  functions [4];
      pc_t  enter_direct;
      pc_t  enter_after_eviction;
      pc_t  chain;
      pc_t  main;
      set  = random.below(128);
      half = random.below(2);
      for (int index = 0; index < 9; index++)
        evict.push_back(block_pc(add_page(set / 64), set, half, 0));
      call_block           = evict.pop_front();
      other                = add_page(1 - set / 64);
      enter_direct         = {other, 10'd0} + pc_t'(400 + random.range(0, 30));
      enter_after_eviction = pc_offset(enter_direct, random.range(9, 30));
      main                 = {other, 10'd0} + pc_t'(700 + random.range(0, 30));

      // Functions
      image.cursor = {other, 10'd0} + pc_t'(random.range(0, 30));
      functions[3] = image.cursor;
      image.emit_alu(4);
      void'(image.return_jump());
      image.cursor = pc_offset(image.cursor, random.range(3, 30));
      functions[2] = image.cursor;
      image.emit_alu(1);
      void'(image.jump(functions[3], 1'b1));
      image.emit_alu(3);
      void'(image.return_jump());
      image.cursor = pc_offset(image.cursor, random.range(3, 30));
      functions[1] = image.cursor;
      image.emit_alu(2);
      void'(image.jump(functions[2], 1'b1));
      image.emit_alu(2);
      void'(image.return_jump());
      image.cursor = pc_offset(image.cursor, random.range(3, 30));
      functions[0] = image.cursor;
      image.emit_alu(2);
      void'(image.return_jump());

      // Call block and evicting lines
      image.cursor = call_block;
      image.emit_alu(3);
      void'(image.jump(functions[1], 1'b1));
      image.emit_alu(3);
      void'(image.return_jump());
      for (int index = 0; index < 8; index++) begin
        image.cursor = evict[index];
        image.emit_alu(3);
        void'(image.jump(functions[0], 1'b1));
        image.emit_alu(3);
        if (index == 7)
          void'(image.return_jump());
        else if (index == 3)
          void'(image.jump(enter_after_eviction));
        else
          void'(image.jump(evict[index + 1]));
      end

      // Two ways into the call block
      image.cursor = enter_direct;
      image.emit_alu(random.range(1, 6));
      void'(image.jump(call_block));
      image.cursor = enter_after_eviction;
      image.emit_alu(random.range(1, 6));
      void'(image.jump(call_block));

      // Main loop
      chain        = build_call_chain();
      image.cursor = main;
      void'(image.jump(enter_direct, 1'b1));
      void'(image.jump(evict[0], 1'b1));
      void'(image.jump(enter_direct, 1'b1));
      void'(image.jump(evict[4], 1'b1));
      void'(image.jump(enter_direct, 1'b1));
      void'(image.jump(chain, 1'b1));
      image.emit_alu(2);
      void'(image.jump(main));
      start_pc             = main;
      labels["call_block"] = call_block;
    endfunction

    // Sixteen nested calls, one for each return stack entry. The fifteenth
    // function calls a leaf once the sixteenth has returned.
    function pc_t build_call_chain();
      vpn_t vpn;
      pc_t  chain [16];
      pc_t  leaf;
      vpn          = add_page();
      image.cursor = {vpn, 10'd0} + pc_t'(random.range(0, 40));
      leaf         = image.cursor;
      image.emit_alu(random.range(1, 4));
      void'(image.return_jump());
      for (int depth = 15; depth >= 0; depth--) begin
        image.cursor = pc_offset(image.cursor, random.range(0, 12));
        chain[depth] = image.cursor;
        image.emit_alu(random.range(1, 5));
        if (depth < 15)
          void'(image.jump(chain[depth + 1], 1'b1));
        if (depth == 14)
          void'(image.jump(leaf, 1'b1));
        image.emit_alu(random.range(0, 3));
        void'(image.return_jump());
      end
      check_inside(vpn, 1);
      return chain[0];
    endfunction

  endclass

endpackage
