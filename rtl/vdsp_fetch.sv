// Fetch stages P to F2 with the fetch buffer and the hardware loop control.
module vdsp_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [31:0]  reset_vector,
  input  logic         dcache_ready,
  input  logic         halted,         // no refill starts while the core is halted

  // FETCH BUFFER
  output logic [3:0]   fb_count,
  output logic [255:0] fb_ops,
  output logic [31:0]  fb_addr,
  output logic [7:0]   fb_fault,
  output logic [7:0]   fb_loop_last,
  output logic [23:0]  fb_seq,
  input  logic [3:0]   al_offer,       // operations of the bundle A holds, 0 if none
  input  logic         al_load,        // D takes it, late in the cycle

  // REDIRECT AND LOOP, REGISTERED AT THE END OF E1
  input  logic         ex_redirect,
  input  logic [31:0]  ex_redirect_addr,
  input  logic [2:0]   ex_redirect_seq,
  input  logic         ex_loop_set,
  input  logic         ex_loop_clear,
  input  logic [31:0]  ex_loop_start,
  input  logic [7:0]   ex_loop_lines,
  input  logic [31:0]  ex_loop_count,

  // ICINV FROM THE LSU
  input  logic         icinv_start,    // ICINV taken in E1
  input  logic         icinv_req,
  input  logic [7:0]   icinv_set,
  output logic         icinv_ack,

  output logic         ev_imiss,

  // AXI
  output logic         iread_valid,
  output logic [31:0]  iread_addr,
  input  logic         iread_ready,
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_id,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_error,
  input  logic         rsp_last
);

  // Byte offsets of word and line addresses are not used
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] unused_offsets;
  // verilator lint_on UNUSEDSIGNAL
  assign unused_offsets = {reset_vector[1:0], ex_redirect_addr[1:0], ex_loop_start[3:0]};

  // E1 REDIRECT
  // Execute registers the redirect at the end of E1. P fetches the target in the cycle the
  // redirect arrives, and the same cycle drops everything fetched behind the branch.
  logic        redirect_q;
  logic [29:0] redirect_addr_q;   // word address
  logic [2:0]  redirect_seq_q;
  logic        redirect_set_q;
  logic        redirect_clear_q;
  logic        redirect_next_q;   // ICINV: continue at the next bundle as sequential flow
  logic [31:0] redirect_count_q;
  logic [27:0] redirect_start_q;
  logic [7:0]  redirect_lines_q;
  logic [27:0] loop_start_line;
  logic [27:0] loop_end_line;
  logic [27:0] loop_after_line;   // first line after the body

  assign redirect_q       = ex_redirect;
  assign redirect_addr_q  = ex_redirect_addr[31:2];
  assign redirect_seq_q   = ex_redirect_seq;
  assign redirect_set_q   = ex_loop_set;
  assign redirect_clear_q = ex_loop_clear;
  assign redirect_count_q = ex_loop_count;
  assign redirect_start_q = ex_loop_start[31:4];
  assign redirect_lines_q = ex_loop_lines;

  // ICINV starts in the cycle its redirect is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_next_q  <= 1'b0;
      loop_start_line  <= 28'd0;
      loop_end_line    <= 28'd0;
      loop_after_line  <= 28'd0;
    end else begin
      redirect_next_q  <= icinv_start;
      if (redirect_q && redirect_set_q) begin
        loop_start_line <= redirect_start_q;
        loop_end_line   <= redirect_start_q + {20'd0, redirect_lines_q} - 28'd1;
        loop_after_line <= redirect_start_q + {20'd0, redirect_lines_q};
      end
    end
  end

  // P STATE
  // Every fetched line carries the wrap sequence tag of its loop pass. A wrap or fall-out
  // adds one to the tag and takes one from the remaining count, so the count of any line
  // still in flight is the current count plus the tag difference.
  logic        started;
  logic [27:0] p_line;
  logic [1:0]  p_offset;
  logic        p_wrapped;
  logic [31:0] loop_remaining;    // 0 while no loop is active
  logic [2:0]  loop_seq;
  logic        refill_wait;
  logic        refill_held;       // a miss found while halted waits for the resume
  logic        icinv_wait;
  logic        drop_q;            // the F2 line did not fit the buffer last cycle
  logic [27:0] drop_line;
  logic [1:0]  drop_offset;
  logic        drop_wrapped;
  logic        drop_last;
  logic [2:0]  drop_seq;
  logic        resume_valid;
  logic [27:0] resume_line;
  logic [1:0]  resume_offset;
  logic        resume_wrapped;
  logic [2:0]  resume_seq;

  // F1 and F2
  logic        f1_valid;
  logic [27:0] f1_line;
  logic [1:0]  f1_offset;
  logic        f1_wrapped;
  logic        f1_last;
  logic [2:0]  f1_seq;
  logic        f2_valid;
  logic [27:0] f2_line;
  logic [1:0]  f2_offset;
  logic        f2_wrapped;
  logic        f2_last;
  logic [2:0]  f2_seq;

  // CANDIDATE LINE FOR P
  // Each count is formed with its value less one and its zero and above-one flags, all
  // straight from registers, so a wrap never chains two carry chains in one cycle. The adds
  // sit on the kept prefix adder.
  logic [2:0]  branch_distance;
  logic [31:0] branch_remaining;
  logic [31:0] branch_less;
  logic        branch_active;
  logic        branch_more;
  logic        remaining_zero;
  logic        remaining_one;
  logic [31:0] remaining_less;
  logic [31:0] count_less;
  logic [27:0] target_line;
  logic        target_inside;
  logic        target_after_end;
  logic        target_at_end;
  logic        p_at_end;
  logic [27:0] cand_line;
  logic [1:0]  cand_offset;
  logic        cand_wrapped;
  logic [31:0] cand_remaining;
  logic [31:0] cand_less;
  logic        cand_active;
  logic        cand_more;
  logic        wrap_more;
  logic [2:0]  cand_seq;
  logic        cand_at_end;
  logic [27:0] next_line;
  logic [27:0] p_next_line;
  logic [27:0] target_next_line;
  logic        next_wrapped;
  logic [31:0] next_remaining;
  logic [2:0]  next_seq;

  assign remaining_zero   = loop_remaining == 32'd0;
  assign remaining_one    = loop_remaining == 32'd1;
  assign branch_distance  = loop_seq - redirect_seq_q;

  vdsp_prefix_adder #(.WIDTH(32)) u_remaining_less (
    .a        (loop_remaining),
    .b        (32'hFFFF_FFFF),
    .carry_in (1'b0),
    .sum      (remaining_less)
  );

  vdsp_prefix_adder #(.WIDTH(32)) u_count_less (
    .a        (redirect_count_q),
    .b        (32'hFFFF_FFFF),
    .carry_in (1'b0),
    .sum      (count_less)
  );

  vdsp_prefix_adder #(.WIDTH(32)) u_branch_remaining (
    .a        (loop_remaining),
    .b        ({29'd0, branch_distance}),
    .carry_in (1'b0),
    .sum      (branch_remaining)
  );

  vdsp_prefix_adder #(.WIDTH(32)) u_branch_less (
    .a        (loop_remaining),
    .b        ({{29{branch_distance == 3'd0}}, branch_distance - 3'd1}),
    .carry_in (1'b0),
    .sum      (branch_less)
  );

  assign branch_active    = !remaining_zero || branch_distance != 3'd0;
  assign branch_more      = (!remaining_zero && !remaining_one) || (remaining_one && branch_distance != 3'd0) ||
                            (remaining_zero && branch_distance > 3'd1);
  assign target_line      = redirect_addr_q[29:2];

  vdsp_prefix_adder #(.WIDTH(28)) u_target_next (
    .a        (target_line),
    .b        (28'd0),
    .carry_in (1'b1),
    .sum      (target_next_line)
  );

  vdsp_prefix_adder #(.WIDTH(28)) u_p_next (
    .a        (p_line),
    .b        (28'd0),
    .carry_in (1'b1),
    .sum      (p_next_line)
  );

  assign target_inside    = target_line >= loop_start_line && target_line <= loop_end_line;
  assign target_after_end = target_line == loop_after_line && redirect_addr_q[1:0] == 2'd0;
  assign target_at_end    = target_line == loop_end_line;
  assign p_at_end         = p_line == loop_end_line;

  always_comb begin
    cand_line      = p_line;
    cand_offset    = p_offset;
    cand_wrapped   = p_wrapped;
    cand_remaining = loop_remaining;
    cand_less      = remaining_less;
    cand_active    = !remaining_zero;
    cand_more      = !remaining_zero && !remaining_one;
    cand_seq       = loop_seq;

    if (redirect_q) begin
      cand_line    = target_line;
      cand_offset  = redirect_addr_q[1:0];
      cand_wrapped = 1'b0;
      cand_seq     = redirect_seq_q;
      if (redirect_set_q) begin
        cand_remaining = redirect_count_q;
        cand_less      = count_less;
        cand_active    = redirect_count_q != 32'd0;
        cand_more      = redirect_count_q > 32'd1;
        cand_seq       = loop_seq;
      end else if (redirect_clear_q) begin
        cand_remaining = 32'd0;
        cand_active    = 1'b0;
        cand_more      = 1'b0;
        cand_seq       = loop_seq;
      end else if (redirect_next_q && branch_active && target_after_end) begin
        // ICINV at the end of the body: the next bundle follows the wrap. P does not issue in
        // this cycle, so only the count itself is needed.
        cand_seq    = redirect_seq_q + 3'd1;
        cand_active = 1'b0;
        cand_more   = 1'b0;
        if (branch_more) begin
          cand_line      = loop_start_line;
          cand_wrapped   = 1'b1;
          cand_remaining = branch_less;
        end else begin
          cand_remaining = 32'd0;
        end
      end else if (target_inside) begin
        cand_remaining = branch_remaining;
        cand_less      = branch_less;
        cand_active    = branch_active;
        cand_more      = branch_more;
      end else begin
        cand_remaining = 32'd0;
        cand_active    = 1'b0;
        cand_more      = 1'b0;
      end
    end

    // A new loop reaches the loop registers one cycle late, so its first line is checked
    // against the registered redirect. A branch target equal to the end line lies inside the
    // body, which keeps the range compare off this path. The wrapped ICINV target is never
    // issued in this cycle, so the plain target serves for it, and the line compares never
    // wait for the count.
    if (redirect_q && redirect_set_q) begin
      cand_at_end = cand_active && redirect_lines_q == 8'd1;
      wrap_more   = cand_more;
    end else if (redirect_q && !redirect_clear_q) begin
      cand_at_end = branch_active && target_at_end;
      wrap_more   = branch_more;
    end else begin
      cand_at_end = !redirect_q && !remaining_zero && p_at_end;
      wrap_more   = cand_more;
    end
    next_line      = redirect_q ? target_next_line : p_next_line;
    next_wrapped   = 1'b0;
    next_remaining = cand_remaining;
    next_seq       = cand_seq;
    if (cand_at_end) begin
      next_remaining = cand_less;
      next_seq       = cand_seq + 3'd1;
      if (wrap_more) begin
        next_line    = redirect_q && redirect_set_q ? target_line : loop_start_line;
        next_wrapped = 1'b1;
      end
    end
  end

  // P ISSUE
  // P waits while the buffer and the lines in flight exceed what fits once D has taken its
  // bundles of the next three cycles. Bundles whose end is in the buffer count with their
  // size, the others with that of the last bundle seen, or at least two operations. After a
  // cycle in which D held its bundle, nothing is counted, so a slow consumer does not keep
  // dropping lines.
  logic        issue;
  logic        throttle;
  logic [2:0]  last_size;         // operations of the last bundle offered, 4 after a redirect
  logic        held;              // D held the offered bundle last cycle
  logic [3:0]  take_estimate;
  logic [4:0]  committed;
  logic [7:0]  fb_ends;           // bundle ends among the buffered operations
  logic [7:0]  read_set;
  logic        icache_ready;
  logic        f2_hit;
  logic        f2_fault;
  logic [127:0] f2_ops;
  logic        refill_done;
  logic        refill_withdrawn;
  logic        iread_request;

  // Size of a bundle whose end is not yet buffered: the operations already seen plus one,
  // else the size before it, and at least two. After the head bundle alone, the last size
  // offered also counts, so a short bundle does not hold back the full ones behind it.
  function automatic logic [2:0] bundle_guess(logic [3:0] seen, logic [2:0] previous);
    logic [2:0] guess;
    if (seen == 4'd0)
      guess = 3'd2;
    else if (seen >= 4'd3)
      guess = 3'd4;
    else
      guess = 3'(seen + 4'd1);
    return guess > previous ? guess : previous;
  endfunction

  // Operations that D takes in this cycle and the next two, if it holds none. The ends come
  // from a register, so no shift of the buffer lies on this path.
  function automatic logic [3:0] estimate_takes(logic [7:0] ends, logic [3:0] count, logic [2:0] last);
    logic [3:0] first;
    logic [3:0] second;
    logic [3:0] third;
    logic [1:0] found;
    logic [2:0] next;
    first  = 4'd0;
    second = 4'd0;
    third  = 4'd0;
    found  = 2'd0;
    for (int slot = 0; slot < 8; slot++) begin
      if (ends[slot]) begin
        if (found == 2'd0)
          first = 4'(slot + 1);
        else if (found == 2'd1)
          second = 4'(slot + 1);
        else if (found == 2'd2)
          third = 4'(slot + 1);
        if (found != 2'd3)
          found = found + 2'd1;
      end
    end
    case (found)
      2'd3:
        return third;
      2'd2:
        return second + {1'b0, bundle_guess(count - second, 3'(second - first))};
      2'd1: begin
        next = bundle_guess(count - first, first[2:0] > last ? first[2:0] : last);
        return first + {1'b0, next} + {1'b0, next < 3'd2 ? 3'd2 : next};
      end
      default: begin
        next = bundle_guess(count, last);
        return {1'b0, next} + {1'b0, next < 3'd2 ? 3'd2 : next};
      end
    endcase
  endfunction

  assign take_estimate = estimate_takes(fb_ends, fb_count, last_size);
  assign committed     = {1'b0, fb_count} + (f1_valid ? 5'd4 : 5'd0) + (f2_valid ? 5'd4 : 5'd0);
  assign throttle      = held ? committed > 5'd4 : committed > 5'd4 + {1'b0, take_estimate};

  // The buffer and lines in flight are dropped with a redirect, so the target is never
  // throttled. A dropped line is fetched again in the next cycle, unless D holds its bundle.
  logic        refetch;

  assign refetch = drop_q && !redirect_q && !held && started && !refill_wait && !icinv_wait;
  assign issue   = started && !refill_wait && !icinv_wait
                && (redirect_q ? !redirect_next_q : refetch || !drop_q && !throttle);
  assign read_set = redirect_q ? redirect_addr_q[9:2] : drop_q ? drop_line[7:0] : p_line[7:0];

  // F2 DELIVERY
  // A line that does not fit the buffer is dropped and fetched again one cycle later. The
  // late take count then reaches only the valid flops of F1 and F2, never the P state or
  // the macro address.
  // Each outcome of the take is formed from registers, and the late load from D only
  // chooses between them.
  logic [3:0]  remain_kept;
  logic [3:0]  remain_taken;
  logic [2:0]  line_ops;
  logic        f2_deliver;
  logic        f2_miss;
  logic        write_kept;
  logic        write_taken;
  logic        f2_write;
  logic        f2_drop;
  logic        refill_start;

  assign remain_kept  = fb_count;
  assign remain_taken = fb_count - al_offer;
  assign line_ops     = 3'd4 - {1'b0, f2_offset};
  assign f2_deliver   = f2_valid && !redirect_q && (f2_hit || f2_fault);
  assign f2_miss      = f2_valid && !redirect_q && !f2_hit && !f2_fault;
  assign write_kept   = f2_deliver && ({1'b0, remain_kept} + {2'b00, line_ops} <= 5'd8);
  assign write_taken  = f2_deliver && ({1'b0, remain_taken} + {2'b00, line_ops} <= 5'd8);
  assign f2_write     = al_load ? write_taken : write_kept;
  assign f2_drop      = f2_deliver && !f2_write;
  // A miss while the core is halted starts no refill. P keeps the line and fetches it again
  // after the resume, so the master sends no read on ID 0 while the core is halted.
  assign refill_start = f2_miss && !halted;

  // A line fetched again restores the count of its own loop pass
  logic [2:0]  restore_distance;
  logic [31:0] restore_remaining;

  assign restore_distance = loop_seq - (f2_miss ? f2_seq : refetch ? resume_seq : drop_seq);

  vdsp_prefix_adder #(.WIDTH(32)) u_restore (
    .a        (loop_remaining),
    .b        ({29'd0, restore_distance}),
    .carry_in (1'b0),
    .sum      (restore_remaining)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started        <= 1'b0;
      p_line         <= 28'd0;
      p_offset       <= 2'd0;
      p_wrapped      <= 1'b0;
      loop_remaining <= 32'd0;
      loop_seq       <= 3'd0;
      refill_wait    <= 1'b0;
      refill_held    <= 1'b0;
      icinv_wait     <= 1'b0;
      ev_imiss       <= 1'b0;
      last_size      <= 3'd4;
      held           <= 1'b0;
    end else begin
      ev_imiss      <= iread_valid && iread_ready;
      held          <= al_offer != 4'd0 && !al_load;
      if (redirect_q)
        last_size <= 3'd4;
      else if (al_offer != 4'd0)
        last_size <= al_offer[2:0];

      if (!started && icache_ready && dcache_ready) begin
        started  <= 1'b1;
        p_line   <= reset_vector[31:4];
        p_offset <= reset_vector[3:2];
      end

      if (f2_miss)
        refill_wait <= 1'b1;
      else if (refill_done || (refill_held && !halted))
        refill_wait <= 1'b0;

      if (f2_miss)
        refill_held <= halted;
      else if (refill_withdrawn)
        refill_held <= 1'b1;
      else if (!halted)
        refill_held <= 1'b0;

      if (icinv_start)
        icinv_wait <= 1'b1;
      else if (icinv_ack)
        icinv_wait <= 1'b0;

      if (f2_miss) begin
        p_line         <= f2_line;
        p_offset       <= f2_offset;
        p_wrapped      <= f2_wrapped;
        loop_remaining <= restore_remaining;
        loop_seq       <= f2_seq;
      end else if (refetch) begin
        if (resume_valid) begin
          p_line         <= resume_line;
          p_offset       <= resume_offset;
          p_wrapped      <= resume_wrapped;
          loop_remaining <= restore_remaining;
          loop_seq       <= resume_seq;
        end
      end else if (drop_q && !redirect_q) begin
        p_line         <= drop_line;
        p_offset       <= drop_offset;
        p_wrapped      <= drop_wrapped;
        loop_remaining <= restore_remaining;
        loop_seq       <= drop_seq;
      end else if (issue) begin
        p_line         <= next_line;
        p_offset       <= 2'd0;
        p_wrapped      <= next_wrapped;
        loop_remaining <= next_remaining;
        loop_seq       <= next_seq;
      end else if (redirect_q) begin
        p_line         <= cand_line;
        p_offset       <= cand_offset;
        p_wrapped      <= cand_wrapped;
        loop_remaining <= cand_remaining;
        loop_seq       <= cand_seq;
      end
    end
  end

  // The line after the dropped one, where P goes on once it has fetched the dropped line
  // again: the F1 line, else the line P fetched in the same cycle. With neither, P already
  // stands there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q         <= 1'b0;
      drop_line      <= 28'd0;
      drop_offset    <= 2'd0;
      drop_wrapped   <= 1'b0;
      drop_last      <= 1'b0;
      drop_seq       <= 3'd0;
      resume_valid   <= 1'b0;
      resume_line    <= 28'd0;
      resume_offset  <= 2'd0;
      resume_wrapped <= 1'b0;
      resume_seq     <= 3'd0;
    end else begin
      drop_q         <= f2_drop;
      drop_line      <= f2_line;
      drop_offset    <= f2_offset;
      drop_wrapped   <= f2_wrapped;
      drop_last      <= f2_last;
      drop_seq       <= f2_seq;
      resume_valid   <= f1_valid || issue;
      resume_line    <= f1_valid ? f1_line : cand_line;
      resume_offset  <= f1_valid ? f1_offset : cand_offset;
      resume_wrapped <= f1_valid ? f1_wrapped : cand_wrapped;
      resume_seq     <= f1_valid ? f1_seq : cand_seq;
    end
  end

  // F1 AND F2 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid   <= 1'b0;
      f1_line    <= 28'd0;
      f1_offset  <= 2'd0;
      f1_wrapped <= 1'b0;
      f1_last    <= 1'b0;
      f1_seq     <= 3'd0;
      f2_valid   <= 1'b0;
      f2_line    <= 28'd0;
      f2_offset  <= 2'd0;
      f2_wrapped <= 1'b0;
      f2_last    <= 1'b0;
      f2_seq     <= 3'd0;
    end else begin
      f1_valid   <= issue && !f2_miss && !f2_drop;
      f1_line    <= refetch ? drop_line : cand_line;
      f1_offset  <= refetch ? drop_offset : cand_offset;
      f1_wrapped <= refetch ? drop_wrapped : cand_wrapped;
      f1_last    <= refetch ? drop_last : cand_at_end;
      f1_seq     <= refetch ? drop_seq : cand_seq;
      f2_valid   <= f1_valid && !redirect_q && !f2_miss && !f2_drop;
      f2_line    <= f1_line;
      f2_offset  <= f1_offset;
      f2_wrapped <= f1_wrapped;
      f2_last    <= f1_last;
      f2_seq     <= f1_seq;
    end
  end

  // I-CACHE
  vdsp_icache u_icache (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .read        (issue),
    .read_set    (read_set),
    .f1_tag      (f1_line[27:8]),
    .f2_line     (f2_line),
    .f2_hit      (f2_hit),
    .f2_fault    (f2_fault),
    .f2_ops      (f2_ops),
    .refill_start(refill_start),
    .halted      (halted),
    .refill_done (refill_done),
    .refill_withdrawn(refill_withdrawn),
    .ready       (icache_ready),
    .icinv_req   (icinv_req),
    .icinv_set   (icinv_set),
    .icinv_ack   (icinv_ack),
    .iread_valid (iread_request),
    .iread_addr  (iread_addr),
    .iread_ready (iread_ready),
    .rsp_valid   (rsp_valid),
    .rsp_id      (rsp_id),
    .rsp_data    (rsp_data),
    .rsp_error   (rsp_error),
    .rsp_last    (rsp_last)
  );

  // The master sees no refill request while the core is halted
  assign iread_valid = iread_request && !halted;

  // FETCH BUFFER
  // An operation flagged as jump is the first of a line fetched by a loop wrap, so its
  // address is the loop start rather than the previous address plus 4.
  logic [31:0] buffer_op [8];
  logic [7:0]  buffer_jump;
  logic [2:0]  buffer_seq [8];
  logic [31:0] merged_op [12];
  logic [11:0] merged_fault;
  logic [11:0] merged_last;
  logic [11:0] merged_jump;
  logic [2:0]  merged_seq [12];
  logic [31:0] next_op [8];
  logic [7:0]  next_fault;
  logic [7:0]  next_last;
  logic [7:0]  next_jump;
  logic [2:0]  next_seq_tag [8];
  logic [3:0]  next_count;
  logic [31:0] next_addr;
  logic [27:0] head_next_line;

  assign head_next_line = fb_addr[31:4] + 28'd1;

  // The F2 line is placed behind the buffered operations before the take count is known,
  // so the take count only drives the final shift. Slots past the new count hold leftovers.
  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      merged_op[slot]    = 32'd0;
      merged_fault[slot] = 1'b0;
      merged_last[slot]  = 1'b0;
      merged_jump[slot]  = 1'b0;
      merged_seq[slot]   = f2_seq;
      if (slot < 8 && 4'(slot) < fb_count) begin
        merged_op[slot]    = buffer_op[slot];
        merged_fault[slot] = fb_fault[slot];
        merged_last[slot]  = fb_loop_last[slot];
        merged_jump[slot]  = buffer_jump[slot];
        merged_seq[slot]   = buffer_seq[slot];
      end else begin
        for (int word = 0; word < 4; word++) begin
          if (2'(word) >= f2_offset && 4'(slot) == fb_count + 4'(word) - {2'b00, f2_offset}) begin
            merged_op[slot]    = f2_ops[32 * word +: 32];
            merged_fault[slot] = f2_fault;
            merged_last[slot]  = word == 3 && f2_last;
            merged_jump[slot]  = word == 0 && f2_wrapped;
          end
        end
      end
    end
  end

  // Address of the new head for a given take
  function automatic logic [31:0] head_addr(logic [3:0] count, logic [3:0] remain, logic write,
                                            logic [31:0] addr, logic [27:0] addr_next_line, logic [7:0] jump,
                                            logic [27:0] start_line, logic [27:0] line, logic [1:0] offset,
                                            logic redirect);
    logic       jump_found;
    logic [1:0] jump_index;
    logic [1:0] jump_step;
    logic [2:0] take_sum;
    jump_found = 1'b0;
    jump_index = 2'd0;
    for (int slot = 1; slot <= 4; slot++) begin
      if (4'(slot) <= count && jump[slot]) begin
        jump_found = 1'b1;
        jump_index = 2'(slot);
      end
    end

    // The take count only selects between sums formed from registers
    take_sum = {1'b0, addr[3:2]} + count[2:0];
    jump_step = count[1:0] - jump_index;
    if (redirect || (remain == 4'd0 && !write))
      return addr;
    else if (remain == 4'd0)
      return {line, offset, 2'b00};
    else if (jump_found)
      return {start_line, jump_step, 2'b00};
    return {take_sum[2] ? addr_next_line : addr[31:4], take_sum[1:0], 2'b00};
  endfunction

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [31:0] op;
      logic        fault;
      logic        last;
      logic        jump;
      logic [2:0]  seq;
      op    = merged_op[slot];
      fault = merged_fault[slot];
      last  = merged_last[slot];
      jump  = merged_jump[slot];
      seq   = merged_seq[slot];
      for (int shift = 1; shift <= 4; shift++) begin
        if (al_offer == 4'(shift)) begin
          op    = merged_op[slot + shift];
          fault = merged_fault[slot + shift];
          last  = merged_last[slot + shift];
          jump  = merged_jump[slot + shift];
          seq   = merged_seq[slot + shift];
        end
      end
      next_op[slot]      = al_load ? op : merged_op[slot];
      next_fault[slot]   = al_load ? fault : merged_fault[slot];
      next_last[slot]    = al_load ? last : merged_last[slot];
      next_jump[slot]    = al_load ? jump : merged_jump[slot];
      next_seq_tag[slot] = al_load ? seq : merged_seq[slot];
    end

    if (redirect_q)
      next_count = 4'd0;
    else if (al_load)
      next_count = remain_taken + (write_taken ? {1'b0, line_ops} : 4'd0);
    else
      next_count = remain_kept + (write_kept ? {1'b0, line_ops} : 4'd0);

    next_addr = al_load ? head_addr(al_offer, remain_taken, write_taken, fb_addr, head_next_line, buffer_jump,
                                    loop_start_line, f2_line, f2_offset, redirect_q)
                        : head_addr(4'd0, remain_kept, write_kept, fb_addr, head_next_line, buffer_jump,
                                    loop_start_line, f2_line, f2_offset, redirect_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_count     <= 4'd0;
      fb_ends      <= 8'd0;
      fb_addr      <= 32'd0;
      fb_fault     <= 8'd0;
      fb_loop_last <= 8'd0;
      buffer_jump  <= 8'd0;
      for (int slot = 0; slot < 8; slot++)
        buffer_seq[slot] <= 3'd0;
    end else begin
      fb_count     <= next_count;
      for (int slot = 0; slot < 8; slot++)
        fb_ends[slot] <= next_op[slot][31] && 4'(slot) < next_count;
      fb_addr      <= next_addr;
      fb_fault     <= next_fault;
      fb_loop_last <= next_last;
      buffer_jump  <= next_jump;
      for (int slot = 0; slot < 8; slot++)
        buffer_seq[slot] <= next_seq_tag[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++)
      buffer_op[slot] <= next_op[slot];
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      fb_ops[32 * slot +: 32] = buffer_op[slot];
      fb_seq[3 * slot +: 3]   = buffer_seq[slot];
    end
  end

endmodule
