// Random late passes of the synchronizer model, shared by every instance
package dte_sync_jitter;

  bit          enabled = 0;
  int unsigned states [$];
  longint      draws = 0;
  longint      held = 0;

  // Number of a new synchronizer, whose draws start from +seed and that number, so that a run
  // repeats. +sync_jitter turns the late passes on.
  function automatic int join_in();
    int          seed;
    int unsigned state;
    enabled = $test$plusargs("sync_jitter");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 32'(seed) * 32'h9E37_79B9 + 32'(states.size() + 1);
    state ^= state >> 16;
    state *= 32'h85EB_CA6B;
    state ^= state >> 13;
    state *= 32'hC2B2_AE35;
    state ^= state >> 16;
    states.push_back(state == 0 ? 32'h1 : state);
    return states.size() - 1;
  endfunction

  // One draw for a bit of a synchronizer that changed since the last edge: 1 holds the change for
  // one edge
  function automatic bit hold(int synchronizer);
    int unsigned state;
    state = states[synchronizer];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    states[synchronizer] = state;
    draws++;
    if (state[0])
      held++;
    return state[0];
  endfunction

endpackage
