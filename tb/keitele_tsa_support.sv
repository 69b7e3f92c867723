// Bench support: random numbers, tags, reporting and the directed cases' steps
package keitele_tsa_support;

  import keitele_tsa_model::*;

  typedef enum int {
    STEP_SEND,
    STEP_ISSUE,
    STEP_EXPECT,
    STEP_SILENCE,
    STEP_WAIT,
    STEP_STATUS,
    STEP_LEFTOVERS
  } step_kind_e;

  typedef struct {
    step_kind_e kind;
    int core;
    request_t request;
    bit breach;
    bit [1:0] op;
    bit [1:0] status;
    bit [13:0] position;
    int cycles;
    string label;
  } step_t;

  // Methods of a class stay calls in the compiled bench, where functions of
  // the module would be copied into every place that calls them.
  class bench_support;

    bit [63:0] random_state;
    int error_count;

    function new();
      random_state = 64'h2545_F491_4F6C_DD1D;
      error_count = 0;
    endfunction

    // a generator of our own, so that both simulators draw the same traffic
    function void start_random(int unsigned seed);
      random_state = {32'h9E37_79B9 ^ seed, mix32(seed + 32'h1234_5678)};
      void'(random32());
    endfunction

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(random32() % limit);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function bit [31:0] mix32(bit [31:0] value);
      value ^= value >> 16;
      value *= 32'h7FEB_352D;
      value ^= value >> 15;
      value *= 32'h846C_A68B;
      value ^= value >> 16;
      return value;
    endfunction

    // The n-th tag of a family that a seed sends to a slice. The mixing is a
    // bijection, so different families and indices never share a tag.
    function bit [31:0] tag_in_slice(int family, int index, int slice, bit [31:0] seed);
      for (int step = 0; step < 256; step++) begin
        bit [31:0] candidate;
        candidate = mix32({family[7:0], index[15:0], step[7:0]});
        if (slice_of(candidate, seed) == slice[2:0]) begin
          return candidate;
        end
      end
      return 0;
    endfunction

    function bit [31:0] family_tag(int family, int index);
      return mix32({family[7:0], index[15:0], 8'hFF});
    endfunction

    function void fail(string message, longint cycle);
      error_count++;
      if (error_count <= 40) begin
        $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      end else if (error_count == 41) begin
        $display("further mismatches are counted but not printed");
      end
    endfunction

  endclass

  class step_plan;

    step_t steps[$];

    function step_t blank(step_kind_e kind, string label);
      step_t step;
      step.kind = kind;
      step.core = 0;
      step.request = '0;
      step.breach = 0;
      step.op = 0;
      step.status = 0;
      step.position = 0;
      step.cycles = 0;
      step.label = label;
      return step;
    endfunction

    // a request of a core, sent by its own cluster
    function void send(int core, bit [31:0] tag, bit [1:0] flow_type, bit [1:0] op, bit [13:0] position,
                       bit breach = 0);
      step_t step;
      step = blank(STEP_SEND, "");
      step.core = core;
      step.request.tag = tag;
      step.request.flow_type = flow_type;
      step.request.op = op;
      step.request.core = core[5:0];
      step.request.position = position;
      step.breach = breach;
      steps.push_back(step);
    endfunction

    // a request word sent by the given cluster as it stands
    function void issue(int cluster, request_t request);
      step_t step;
      step = blank(STEP_ISSUE, "");
      step.core = cluster;
      step.request = request;
      steps.push_back(step);
    endfunction

    function void expect_grant(int core, bit [1:0] op, bit [1:0] status, bit [13:0] position, string label);
      step_t step;
      step = blank(STEP_EXPECT, label);
      step.core = core;
      step.op = op;
      step.status = status;
      step.position = position;
      steps.push_back(step);
    endfunction

    function void exchange(int core, bit [31:0] tag, bit [1:0] flow_type, bit [1:0] op, bit [13:0] position,
                           bit [1:0] status, bit [13:0] expected_position, string label);
      send(core, tag, flow_type, op, position);
      expect_grant(core, op, status, expected_position, label);
    endfunction

    function void silence(int core, bit [1:0] op, int cycles, string label);
      step_t step;
      step = blank(STEP_SILENCE, label);
      step.core = core;
      step.op = op;
      step.cycles = cycles;
      steps.push_back(step);
    endfunction

    function void wait_cycles(int cycles);
      step_t step;
      step = blank(STEP_WAIT, "");
      step.cycles = cycles;
      steps.push_back(step);
    endfunction

    function void status(string label);
      steps.push_back(blank(STEP_STATUS, label));
    endfunction

    function void leftovers(string label);
      steps.push_back(blank(STEP_LEFTOVERS, label));
    endfunction

  endclass

endpackage
