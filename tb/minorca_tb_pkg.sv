package minorca_tb_pkg;
  import minorca_model_pkg::*;

  typedef enum int {
    ITEM_RECORD,
    ITEM_IDLE,
    ITEM_PARTIAL
  } item_kind_t;

  typedef struct {
    item_kind_t kind;
    bit [47:0] value;
    int count;
    bit optional;
    bit no_gap;
    realtime not_before;
  } link_item_t;

  typedef struct {
    bit [47:0] value;
    bit optional;
    realtime done;
    longint cycle;
  } link_record_t;

  typedef struct {
    bit [47:0] value;
    longint order;
  } timed_record_t;

  function automatic bit [47:0] master_record(longint index, longint value);
    return {2'b11, 4'd0, 2'(index & 3), value[39:0]};
  endfunction

  function automatic bit [47:0] marker_record(int c, longint index, longint value);
    return {2'b10, 4'(c), 2'(index & 3), value[39:0]};
  endfunction

  function automatic bit [47:0] trigger_record(int c, longint value);
    return {2'b01, 4'(c), 2'b00, value[39:0]};
  endfunction

  // xorshift, so that a seed gives the same stimulus in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in [low, high]
    function longint range(longint low, longint high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + longint'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // marker times of the frame master and of each channel
  class timebase;
    random_source random;
    longint master_start;
    longint local_start[16];
    int rate_ppm[16];
    longint master[$];
    longint local_time[16][$];

    function new(random_source source, longint master_first, int spread);
      random = source;
      master_start = master_first;
      for (int c = 0; c < 16; c++) begin
        rate_ppm[c] = int'(random.range(600000, 1700000));
        local_start[c] = (64'd1 << 40) - random.range(1000, spread);
      end
    endfunction

    function void extend(longint index);
      longint elapsed;
      while (master.size() <= index) begin
        if (master.size() == 0) begin
          master.push_back(master_start);
        end else begin
          master.push_back(master[master.size() - 1] + 10000 + random.range(-3, 3));
        end
        elapsed = master[master.size() - 1] - master_start;
        for (int c = 0; c < 16; c++) begin
          local_time[c].push_back(local_start[c] + (elapsed * rate_ppm[c]) / 1000000 + random.range(0, 1));
        end
      end
    endfunction

    function longint master_at(longint index);
      extend(index + 1);
      return master[index];
    endfunction

    function longint local_at(int c, longint index);
      extend(index + 1);
      return local_time[c][index];
    endfunction

    // move the master time on by a jump, which no channel can lock across
    function void jump(longint index, longint ticks);
      extend(index + 1);
      for (longint k = index; k < master.size(); k++) begin
        master[k] += ticks;
      end
      master_start += ticks;
    endfunction

    function longint length(int c, longint index);
      return local_at(c, index + 1) - local_at(c, index);
    endfunction

    // local time at a fraction (parts per million) of an interval
    function longint local_inside(int c, longint index, longint ppm);
      return local_at(c, index) + (length(c, index) * ppm) / 1000000;
    endfunction

    // sorted local times of count triggers inside the interval
    function void triggers(int c, longint index, int count, ref longint times[$]);
      triggers_between(c, index, count, 0, 1000000, times);
    endfunction

    // the same, between two fractions of the interval in parts per million
    function void triggers_between(int c, longint index, int count, longint from_ppm, longint to_ppm,
                                   ref longint times[$]);
      longint first;
      longint last;
      times.delete();
      first = (length(c, index) * from_ppm) / 1000000;
      last = (length(c, index) * to_ppm) / 1000000 - 1;
      for (int i = 0; i < count; i++) begin
        times.push_back(local_at(c, index) + random.range(first, last));
      end
      times.sort();
    endfunction
  endclass

  typedef struct {
    longint master;
    bit optional;
  } expected_t;

  // expected segment records and the output stream's order
  class scoreboard;
    expected_t pending[16][$];
    bit last_valid;
    longint last_time;
    int allowance;
    longint observed;
    longint observed_optional;
    longint skipped_optional;
    longint lost;
    string problems[$];

    function new();
      clear();
    endfunction

    // counts follow SEGMENTS_OUT, which a core reset clears
    function void clear();
      observed = 0;
      observed_optional = 0;
      skipped_optional = 0;
      lost = 0;
      for (int c = 0; c < 16; c++) begin
        pending[c].delete();
      end
      last_valid = 0;
      last_time = 0;
      allowance = 0;
    endfunction

    function void add(segment_t segment);
      expected_t entry;
      int position;
      entry.master = segment.master;
      entry.optional = segment.optional;
      position = pending[segment.channel].size();
      while (position > 0 && pending[segment.channel][position - 1].master > entry.master) begin
        position--;
      end
      pending[segment.channel].insert(position, entry);
    endfunction

    // after a core reset nothing already expected is sure to come out
    function void make_optional();
      for (int c = 0; c < 16; c++) begin
        for (int i = 0; i < pending[c].size(); i++) begin
          pending[c][i].optional = 1;
        end
      end
    endfunction

    function int mandatory();
      int total;
      total = 0;
      for (int c = 0; c < 16; c++) begin
        for (int i = 0; i < pending[c].size(); i++) begin
          if (!pending[c][i].optional) total++;
        end
      end
      return total;
    endfunction

    function int waiting();
      int total;
      total = 0;
      for (int c = 0; c < 16; c++) begin
        total += pending[c].size();
      end
      return total;
    endfunction

    function void output_record(bit [47:0] value);
      int c;
      longint time40;
      longint master;
      c = int'(value[45:42]);
      time40 = longint'(value[39:0]);
      if (value[47:46] != 2'b01 || value[41:40] != 2'b00) begin
        problems.push_back($sformatf("output record %012h is not a segment record", value));
        return;
      end

      // master-time order across channels
      if (last_valid && time_before(time40, last_time)) begin
        problems.push_back($sformatf("channel %0d segment at %010h comes after one at %010h", c, time40, last_time));
      end
      last_valid = 1;
      last_time = time40;

      if (pending[c].size() == 0) begin
        problems.push_back($sformatf("unexpected segment: channel %0d at %010h", c, time40));
        return;
      end
      master = pending[c][0].master + time_difference(time40, pending[c][0].master & TIME_MASK);
      while (pending[c].size() > 0 && pending[c][0].master < master) begin
        if (pending[c][0].optional) begin
          skipped_optional++;
        end else if (allowance > 0) begin
          allowance--;
          lost++;
        end else begin
          problems.push_back($sformatf("missing segment: channel %0d at %010h, next seen %010h", c,
                                       pending[c][0].master & TIME_MASK, time40));
        end
        void'(pending[c].pop_front());
      end
      if (pending[c].size() > 0 && pending[c][0].master == master) begin
        if (pending[c][0].optional) begin
          observed_optional++;
        end
        observed++;
        void'(pending[c].pop_front());
      end else begin
        problems.push_back($sformatf("unexpected segment: channel %0d at %010h", c, time40));
      end
    endfunction

    // at quiescence every mandatory segment must have come out
    function void settle();
      for (int c = 0; c < 16; c++) begin
        while (pending[c].size() > 0) begin
          if (pending[c][0].optional) begin
            skipped_optional++;
          end else if (allowance > 0) begin
            allowance--;
            lost++;
          end else begin
            problems.push_back($sformatf("segment never sent: channel %0d at %010h", c,
                                         pending[c][0].master & TIME_MASK));
          end
          void'(pending[c].pop_front());
        end
      end
    endfunction
  endclass

endpackage
