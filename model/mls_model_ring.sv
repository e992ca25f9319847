// =============================================================================
// mls_model_ring.sv
// Transaction model of the ring's output order
// =============================================================================

package mls_model_ring;

  localparam int unsigned CAPACITY = 1024;

  // Replays whose restart beat has not left yet, oldest first. A linked list
  // is used because Icarus does not yet handle arrays or queues inside a
  // class.
  class replay_item;
    int unsigned start;
    replay_item  next;
  endclass

  // Samples are numbered from 0 in order of acceptance since the last reset.
  // A beat that leaves is mapped back to its number through its tag, which
  // rises by one per accepted sample.

  class ring_model;

    int unsigned written;
    bit [15:0]   first_tag;
    int unsigned next_index;
    int unsigned unsent;
    replay_item  first_replay;
    replay_item  last_replay;
    int unsigned replays;
    int unsigned old_beats;
    int unsigned slack;

    // slack_beats is the most beats of the old sequence that may still leave
    // after a replay event, those fetched before it (8 at the ring output,
    // more behind the derotator and output stage)
    function new(int unsigned slack_beats = 8);
      slack = slack_beats;
      reset();
    endfunction

    // -------------------------------------------------------------------------
    // Input events
    // -------------------------------------------------------------------------

    // Core reset, and the end of MBIST, which is a core reset of the ring
    function void reset();
      written    = 0;
      first_tag  = '0;
      next_index = 0;
      unsent     = 0;
      old_beats    = 0;
      replays      = 0;
      first_replay = null;
      last_replay  = null;
    endfunction

    function bit [15:0] tag_of(int unsigned index);
      return 16'(32'(first_tag) + index);
    endfunction

    // Returns an empty string when the tag follows the previous one
    function string accept(bit [15:0] tag);
      string message;
      message = "";
      if (written == 0) begin
        first_tag = tag;
      end else if (tag != tag_of(written)) begin
        message = $sformatf("accepted tag %0d, expected %0d", tag, tag_of(written));
      end
      written++;
      return message;
    endfunction

    function int unsigned fill();
      return (written < CAPACITY) ? written : CAPACITY;
    endfunction

    // A sample accepted in the cycle of the replay pulse is passed to
    // accept() first, because it belongs to the replayed window.
    function void replay();
      replay_item item;
      replay_item last;
      item       = new;
      item.start = written - fill();
      item.next  = null;
      if (replays == 0) begin
        old_beats    = 0;
        first_replay = item;
      end else begin
        last      = last_replay;
        last.next = item;
      end
      last_replay = item;
      replays++;
    endfunction

    // Tag the next restart beat must carry, when written > 0 and once every
    // beat ahead of it has left
    function bit [15:0] oldest_tag();
      return tag_of(restart_index(written - fill()));
    endfunction

    // A replay restarts at the older of its window start and the oldest
    // sample that has not left. Every sample fetched before the pulse leaves
    // ahead of the restart beat, so at that beat the latter is the oldest
    // sample that the ring had not fetched.
    function int unsigned restart_index(int unsigned start);
      return (start < unsent) ? start : unsent;
    endfunction

    // -------------------------------------------------------------------------
    // Output check
    // -------------------------------------------------------------------------

    function string check(bit [15:0] tag, bit restart);
      int unsigned distance;
      int unsigned index;
      int          match;
      replay_item  item;

      if (written == 0) begin
        return $sformatf("beat tag %0d left before any sample was accepted", tag);
      end
      distance = 32'(16'(tag_of(written - 1) - tag));
      if (distance >= written) begin
        return $sformatf("beat tag %0d was never accepted", tag);
      end
      index = written - 1 - distance;

      // unsent is the oldest sample that has not left yet
      if (restart && index > unsent) begin
        return $sformatf("restart beat tag %0d skips tags %0d to %0d, which never left", tag, tag_of(unsent),
                         tag_of(index - 1));
      end

      if (restart) begin
        match = -1;
        item  = first_replay;
        for (int j = 0; j < replays; j++) begin
          if (match < 0 && restart_index(item.start) == index) begin
            match = j;
          end
          item = item.next;
        end
        if (match < 0) begin
          if (replays == 0) begin
            return $sformatf("restart beat tag %0d without a replay", tag);
          end
          item = first_replay;
          return $sformatf("restart beat tag %0d, expected %0d", tag, tag_of(restart_index(item.start)));
        end

        // Earlier replays whose restart never left were overtaken
        item = first_replay;
        for (int j = 0; j <= match; j++) begin
          item = item.next;
        end
        first_replay = item;
        replays = replays - match - 1;
        if (replays == 0) begin
          last_replay = null;
        end
        next_index = index + 1;
        old_beats  = 0;
        if (index == unsent) begin
          unsent++;
        end
        return "";
      end

      if (index == unsent) begin
        unsent++;
      end

      if (index != next_index) begin
        return $sformatf("beat tag %0d, expected %0d", tag, tag_of(next_index));
      end
      next_index++;
      if (replays != 0) begin
        old_beats++;
        if (old_beats > slack) begin
          return $sformatf("no restart beat within %0d beats of a replay", slack);
        end
      end
      return "";
    endfunction

    // Called with the output drained and no input pending
    function string drained();
      if (replays != 0) begin
        return $sformatf("%0d replay without a restart beat", replays);
      end
      if (unsent != written) begin
        return $sformatf("%0d accepted samples never left", written - unsent);
      end
      if (next_index != written) begin
        return $sformatf("%0d accepted samples never left", written - next_index);
      end
      return "";
    endfunction

  endclass

endpackage
