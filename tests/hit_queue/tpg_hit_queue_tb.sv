// Hit queue directed test
`timescale 1ns/1ps

module tpg_hit_queue_tb;

  localparam real PERIOD_NS = 8.5333;
  localparam int DEPTH = 32;
  localparam int FRAME = 60;
  localparam int MARK_SLOT = FRAME - 1;
  localparam int IDLE_CYCLES = 3;
  localparam int MAX_CYCLES = 20000;

  // The replaced-mark cases stop live primitives around this entry, so that a mark written into it by mistake
  // overwrites one
  localparam int WATCHED_ENTRY = 6;

  typedef logic [FRAME-1:0] slots_t;

  localparam slots_t NONE = '0;
  localparam slots_t ALL = '1;

  // queue ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        push = 1'b0;
  logic [63:0] hit_word = '0;
  logic        mark_push = 1'b0;
  logic [15:0] mark_value = '0;
  logic        hit_ready = 1'b0;
  wire  [31:0] hit_data;
  wire         hit_valid;
  wire         hit_last;
  wire         hit_mark;
  wire         drop;

  tpg_hit_queue dut (.*);

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // ------------------------------------------------------------------
  // reference model

  typedef struct {
    logic [63:0] word;
    int          serial;
    int          cycle;
  } primitive_t;

  typedef enum {BEAT_FIRST, BEAT_SECOND, BEAT_EXPLICIT} beat_t;

  primitive_t expected [$];
  int         mark_cycle [$];
  int         explicit_cycle [$];
  int         explicit_mark [$];
  int         drop_cycle [$];
  int         drop_level [$];

  int     cycle = 0;
  int     errors = 0;
  string  first_error = "";
  string  segment = "reset";

  int     accepted = 0;
  int     presented = 0;
  int     delivered = 0;
  int     watermark = -1;
  int     newest_mark = -1;
  int     beat_newest = -1;
  beat_t  beat_kind = BEAT_FIRST;
  bit     second_half = 1'b0;
  bit     held = 1'b0;
  logic [31:0] held_data;
  logic   held_last;
  logic   held_mark;
  int     quiet = 0;
  int     idle_checks = 0;

  // situations reached
  int     carried_new = 0;
  int     carried_tail = 0;
  int     carried_waiting = 0;
  int     explicit_empty = 0;
  int     replaced = 0;
  int     replaced_explicit = 0;
  int     drops = 0;
  int     segment_drops = 0;

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = $sformatf("%s (cycle %0d, %s)", text, cycle, segment);
    if (errors <= 30)
      $display("ERROR [cycle %0d] %s: %s", cycle, segment, text);
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] hit queue test: %s", cycle, text);
  endfunction

  function automatic logic [63:0] word_of(int number);
    logic [31:0] high;
    logic [31:0] low;
    high = 32'(number + 1) * 32'h9E3779B1;
    low = ~(32'(number + 1) * 32'h85EBCA6B);
    return {high, low};
  endfunction

  // Move the receiver's watermark to `mark` after a beat, and hold it to the mark rules
  function automatic void move_watermark(int mark, string how);
    if (mark < watermark)
      fail($sformatf("%s mark %0d takes the watermark back from %0d", how, mark, watermark));
    if (mark > beat_newest)
      fail($sformatf("%s mark takes the watermark to %0d, past %0d, the newest mark pushed before the beat", how, mark,
                     beat_newest));
    else if (mark >= 0 && expected.size() != 0 && expected[0].cycle <= mark_cycle[mark])
      fail($sformatf("%s mark takes the watermark to %0d before primitive %0d leaves, which was pushed in cycle %0d, before that mark (cycle %0d)",
                     how, mark, expected[0].serial, expected[0].cycle, mark_cycle[mark]));
    watermark = mark;
  endfunction

  // ------------------------------------------------------------------
  // check the port at the rising edge

  always @(posedge clk) begin
    bit new_beat;
    int level;

    if (rst_n) begin
      cycle++;

      // check a held beat
      new_beat = hit_valid;
      if (held) begin
        if (!hit_valid)
          fail("hit_valid fell while hit_ready was 0");
        else if (hit_data !== held_data || hit_last !== held_last || hit_mark !== held_mark)
          fail($sformatf("beat %h (last %b, mark %b) changed to %h (last %b, mark %b) while hit_ready was 0",
                         held_data, held_last, held_mark, hit_data, hit_last, hit_mark));
        else
          new_beat = 1'b0;
      end

      // classify a new beat
      if (new_beat) begin
        beat_newest = newest_mark;
        if (second_half) begin
          beat_kind = BEAT_SECOND;
          if (expected.size() == 0)
            fail("second beat with no primitive outstanding");
          else if (hit_last !== 1'b1 || hit_data !== expected[0].word[31:0])
            fail($sformatf("second beat %h (last %b) of primitive %0d, expected %h (last 1)", hit_data, hit_last,
                           expected[0].serial, expected[0].word[31:0]));
        end else if (hit_last === 1'b0) begin
          beat_kind = BEAT_FIRST;
          presented++;
          if (expected.size() == 0)
            fail($sformatf("first beat %h with no primitive outstanding", hit_data));
          else if (hit_data !== expected[0].word[63:32])
            fail($sformatf("first beat %h, expected %h of primitive %0d", hit_data, expected[0].word[63:32],
                           expected[0].serial));
          if (hit_mark !== 1'b0)
            fail($sformatf("hit_mark on the first beat %h", hit_data));
        end else begin
          beat_kind = BEAT_EXPLICIT;
          if (hit_mark !== 1'b1 || hit_data[31:16] !== 16'h0) begin
            if (expected.size() != 0)
              fail($sformatf("beat %h (last 1, mark %b) where primitive %0d was due, %h", hit_data, hit_mark,
                             expected[0].serial, expected[0].word[63:32]));
            else
              fail($sformatf("beat %h (last 1, mark %b) is neither a mark nor part of a primitive", hit_data,
                             hit_mark));
          end
          explicit_cycle.push_back(cycle);
          explicit_mark.push_back(int'(hit_data[15:0]));
        end
      end

      // take a beat
      if (hit_valid && hit_ready) begin
        case (beat_kind)
          BEAT_FIRST: begin
            second_half = 1'b1;
          end
          BEAT_SECOND: begin
            primitive_t leaving;
            second_half = 1'b0;
            if (expected.size() != 0) begin
              leaving = expected.pop_front();
              delivered++;
              if (hit_mark) begin
                int mark;
                mark = watermark + 1;
                if (mark < mark_cycle.size()) begin
                  if (leaving.cycle == mark_cycle[mark])
                    carried_new++;
                  else if (leaving.cycle < mark_cycle[mark])
                    carried_tail++;
                  else
                    carried_waiting++;
                end
                move_watermark(mark, "carried");
              end
            end
          end
          BEAT_EXPLICIT: begin
            int mark;
            mark = int'(hit_data[15:0]);
            if (mark == watermark + 1) begin
              explicit_empty++;
            end else if (mark > watermark + 1) begin
              replaced_explicit++;
              replaced += mark - watermark - 1;
            end
            move_watermark(mark, "explicit");
          end
        endcase
      end

      held = hit_valid && !hit_ready;
      held_data = hit_data;
      held_last = hit_last;
      held_mark = hit_mark;

      // Check a push against the primitives known to be in the queue. Explicit marks in it are known only when
      // they leave, so a drop is judged at the end.
      level = accepted - presented;
      if (drop && !push)
        fail("drop with no primitive pushed");
      if (push) begin
        if (drop) begin
          drops++;
          segment_drops++;
          drop_cycle.push_back(cycle);
          drop_level.push_back(level);
        end else begin
          if (level >= DEPTH)
            fail($sformatf("primitive accepted with %0d primitives in the queue", level));
          expected.push_back('{word: hit_word, serial: accepted, cycle: cycle});
          accepted++;
        end
      end

      // record a mark
      if (mark_push) begin
        if (int'(mark_value) != mark_cycle.size())
          fail($sformatf("the bench pushed mark %0d out of turn", mark_value));
        mark_cycle.push_back(cycle);
        newest_mark = mark_cycle.size() - 1;
      end

      // A mark pushed into an empty queue shows its beat in the third cycle after, so a port idle for three cycles
      // with nothing pushed has an empty queue and no mark waiting
      if (!hit_valid && !push && !mark_push)
        quiet++;
      else
        quiet = 0;
      if (quiet == IDLE_CYCLES) begin
        idle_checks++;
        if (expected.size() != 0)
          fail($sformatf("port idle for %0d cycles with %0d primitives not delivered, the oldest %0d pushed in cycle %0d",
                         quiet, expected.size(), expected[0].serial, expected[0].cycle));
        if (watermark != newest_mark)
          fail($sformatf("port idle for %0d cycles at watermark %0d, the newest mark is %0d", quiet, watermark,
                         newest_mark));
      end
    end
  end

  // ------------------------------------------------------------------
  // stimulus

  int          slot = 0;
  int          serial = 0;
  int          marks_made = 0;
  logic [31:0] random_state = 32'h1D2C3B4A;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  function automatic slots_t slots(int first, int last);
    slots_t mask = '0;
    for (int s = first; s <= last; s++)
      mask[s] = 1'b1;
    return mask;
  endfunction

  function automatic slots_t random_slots(int one_in);
    slots_t mask = '0;
    for (int s = 0; s < FRAME; s++)
      mask[s] = random_below(one_in) == 0;
    return mask;
  endfunction

  // Drive one cycle at the falling edge. The frame's mark comes in its last slot.
  task automatic step(bit push_now, bit ready_now);
    @(negedge clk);
    push = push_now;
    hit_word = word_of(serial);
    if (push_now)
      serial++;
    mark_push = slot == MARK_SLOT;
    mark_value = 16'(marks_made);
    if (slot == MARK_SLOT)
      marks_made++;
    hit_ready = ready_now;
    slot = (slot + 1) % FRAME;
  endtask

  task automatic frame(slots_t pushes, slots_t ready);
    for (int s = 0; s < FRAME; s++)
      step(pushes[s], ready[s]);
  endtask

  task automatic begin_segment(string name);
    segment = name;
    segment_drops = 0;
    note($sformatf("%s: starts at mark %0d with %0d primitives accepted, %0d dropped", name, marks_made, accepted,
                   drops));
  endtask

  // Pushes of the partition's hit finder at its highest rate, a burst of 60 every 120 cycles, with the merge
  // taking every beat. The queue must drop nothing.
  task automatic rated_bursts(int phase);
    begin_segment($sformatf("rated bursts from slot %0d", phase));
    for (int k = 0; k < 4 * FRAME; k++)
      step((k + 2 * FRAME - phase) % (2 * FRAME) < FRAME, 1'b1);
    frame(NONE, ALL);
    if (segment_drops != 0)
      fail($sformatf("%0d primitives dropped at the rated load with hit_ready at 1", segment_drops));
  endtask

  // A mark waits behind a tail that already carries one, then rides on the primitive pushed with the next mark,
  // which waits in its turn until the queue is empty.
  task automatic waiting_mark(bit push_with_first);
    begin_segment(push_with_first ? "mark waits, first mark on a new primitive" : "mark waits, first mark on the tail");
    frame(slots(10, 13) | (push_with_first ? slots(59, 59) : NONE), NONE);
    frame(NONE, NONE);
    frame(slots(59, 59), NONE);
    frame(NONE, ALL);
  endtask

  // Let the queue empty, then push primitives so that the next entry written is `entry`, ending on the frame's
  // mark slot so that the mark rides on the last one. The write position is the count of entries written, which
  // the port shows once the queue is empty.
  task automatic place_write(int entry);
    int position;
    int count;
    frame(NONE, ALL);
    repeat (10)
      step(1'b0, 1'b1);
    if (expected.size() != 0 || hit_valid)
      fail("queue not empty before the write position was set");
    position = (accepted + explicit_cycle.size()) % DEPTH;
    count = (entry - position + DEPTH - 1) % DEPTH + 1;
    for (int s = 10; s < FRAME; s++)
      step(s >= FRAME - count, 1'b1);
  endtask

  // A mark waits and is replaced while the queue is stopped with `backlog` more primitives in it, and the replacing
  // mark enters in the cycle that a primitive is pushed. Those primitives are written from entry `entry`.
  task automatic replaced_mark(int backlog, int entry);
    begin_segment($sformatf("replaced mark beside a primitive, %0d stopped from entry %0d", backlog, entry));
    place_write(entry);
    frame(slots(10, 9 + backlog), NONE);
    frame(NONE, NONE);
    frame(NONE, NONE);
    frame(slots(0, 3), slots(10, FRAME - 1));
  endtask

  // Back-pressure for whole frames with a primitive pushed in every cycle: the queue fills, primitives are dropped,
  // and the waiting mark is replaced twice before room opens. The port takes beats for the first `open` slots.
  task automatic full_queue(int open);
    begin_segment($sformatf("full queue for three frames after %0d open slots", open));
    for (int s = 0; s < FRAME; s++)
      step(1'b1, s < open);
    frame(ALL, NONE);
    frame(ALL, NONE);
    frame(ALL, NONE);
    frame(ALL, ALL);
    frame(slots(0, 29), ALL);
    frame(NONE, ALL);
    frame(NONE, ALL);
  endtask

  // Frames of random pushes and hit_ready, with stalls of one or more whole frames
  task automatic random_frames(int count);
    slots_t pushes;
    slots_t ready;
    int     stall = 0;
    begin_segment($sformatf("%0d random frames", count));
    for (int f = 0; f < count; f++) begin
      case (random_below(6))
        0: pushes = NONE;
        1: pushes = random_slots(16);
        2: pushes = random_slots(4);
        3: pushes = random_slots(2);
        4: pushes = ALL;
        default: pushes = random_slots(8);
      endcase
      if (random_below(3) == 0)
        pushes[MARK_SLOT] = 1'b1;
      if (stall == 0 && random_below(5) == 0)
        stall = 1 + random_below(3);
      if (stall != 0) begin
        ready = NONE;
        stall--;
      end else begin
        case (random_below(4))
          0: ready = ALL;
          1: ready = random_slots(2);
          2: ready = slots(random_below(FRAME), FRAME - 1);
          default: ready = ~random_slots(6);
        endcase
      end
      frame(pushes, ready);
    end
    frame(NONE, ALL);
    frame(NONE, ALL);
  endtask

  // watchdog
  initial begin
    while (cycle < MAX_CYCLES)
      @(posedge clk);
    $display("HIT QUEUE TEST FAIL: watchdog expired after %0d cycles", MAX_CYCLES);
    $fatal(1, "watchdog expired");
  end

  initial begin
    int explicit_ahead;

    if (DEPTH != tpg_pkg::HIT_QUEUE_DEPTH)
      fail($sformatf("bench depth %0d differs from HIT_QUEUE_DEPTH %0d", DEPTH, tpg_pkg::HIT_QUEUE_DEPTH));

    // apply reset
    note("reset");
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // reach each way of carrying a mark at light load
    begin_segment("light load");
    frame(slots(59, 59), ALL);
    frame(slots(57, 58), ALL);
    frame(NONE, ALL);
    frame(slots(58, 58), ALL);
    frame(slots(0, 0), ALL);
    for (int f = 0; f < 6; f++)
      frame(random_slots(8), ~random_slots(4));
    frame(NONE, ALL);

    // run at the rated load
    for (int phase = 0; phase < FRAME; phase += 20)
      rated_bursts(phase);
    rated_bursts(FRAME - 1);

    // hold marks back behind a stopped queue
    waiting_mark(1'b0);
    waiting_mark(1'b1);
    replaced_mark(4, WATCHED_ENTRY - 1);
    replaced_mark(4, WATCHED_ENTRY - 4);
    replaced_mark(8, WATCHED_ENTRY + 10);
    replaced_mark(3, 0);

    // fill the queue and drop
    full_queue(30);
    full_queue(37);

    random_frames(30);

    // drain
    begin_segment("final drain");
    frame(NONE, ALL);
    frame(NONE, ALL);
    repeat (10)
      step(1'b0, 1'b1);

    // check the end state
    segment = "end";
    if (expected.size() != 0)
      fail($sformatf("%0d primitives not delivered at the end, the oldest %0d", expected.size(), expected[0].serial));
    if (watermark != newest_mark)
      fail($sformatf("watermark %0d at the end, the newest mark is %0d", watermark, newest_mark));
    if (idle_checks == 0)
      fail("the port was never idle long enough to check the watermark");

    // A drop needs a full queue: the primitives known to be in it, and at most the explicit marks that were
    // pushed before the drop and left after it.
    foreach (drop_cycle[i]) begin
      explicit_ahead = 0;
      foreach (explicit_cycle[j])
        if (explicit_cycle[j] > drop_cycle[i] && explicit_mark[j] < mark_cycle.size() &&
            mark_cycle[explicit_mark[j]] < drop_cycle[i])
          explicit_ahead++;
      if (drop_level[i] + explicit_ahead < DEPTH)
        fail($sformatf("primitive dropped in cycle %0d with %0d primitives and at most %0d marks in the queue",
                       drop_cycle[i], drop_level[i], explicit_ahead));
    end

    // report the situations reached
    note($sformatf("%0d primitives pushed, %0d accepted, %0d delivered in order, %0d marks, watermark %0d, %0d idle checks",
                   serial, accepted, delivered, mark_cycle.size(), watermark, idle_checks));
    note($sformatf("marks carried on a newly written primitive: %0d", carried_new));
    note($sformatf("marks carried on the tail: %0d", carried_tail));
    note($sformatf("marks carried on a primitive written while the mark waited: %0d", carried_waiting));
    note($sformatf("explicit marks into an empty queue: %0d", explicit_empty));
    note($sformatf("marks replaced while waiting: %0d", replaced));
    note($sformatf("replaced marks written explicitly: %0d", replaced_explicit));
    note($sformatf("primitives dropped: %0d", drops));
    if (carried_new == 0 || carried_tail == 0 || carried_waiting == 0 || explicit_empty == 0 || replaced == 0 ||
        replaced_explicit == 0 || drops == 0)
      fail("a situation was not reached");

    if (errors == 0) begin
      $display("HIT QUEUE TEST PASS");
      $finish;
    end else begin
      $display("HIT QUEUE TEST FAIL: %0d errors, the first: %s", errors, first_error);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
