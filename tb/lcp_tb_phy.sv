package lcp_tb_phy;

  import lcp_tb_code::*;
  import lcp_tb_log::*;

  typedef struct {
    int    read_id;
    half_t half [2];
    int    first;
    bit    stale;
  } burst_t;

  class phy_model;

    burst_t pending [2][$];
    int     bus_free [2];
    int     delay_low = 8;
    int     delay_high = 63;
    int     fixed_delay [2];
    int     spurious_cycle [2];
    int     delivered [2];

    function new();
      for (int c = 0; c < 2; c++) begin
        bus_free[c] = 0;
        fixed_delay[c] = 0;
        spurious_cycle[c] = -1;
        delivered[c] = 0;
      end
    endfunction

    // a read presented for cycle n is accepted in n or later
    function bit can_take(int channel, int cycle);
      return bus_free[channel] <= cycle + 63;
    endfunction

    function int pick_delay(int channel);
      if (fixed_delay[channel] != 0)
        return fixed_delay[channel];
      case ($urandom_range(0, 7))
        0: return delay_low;
        1: return delay_high;
        default: return $urandom_range(delay_low, delay_high);
      endcase
    endfunction

    // a delay of zero leaves the choice to the model
    function void take(int channel, int read_id, half_t first_half, half_t second_half, int accept, int delay);
      burst_t burst;
      int first;
      first = accept + (delay > 0 ? delay : pick_delay(channel));
      if (first < bus_free[channel])
        first = bus_free[channel];
      if (first > accept + 63)
        fail("phy return window", $sformatf("read %0d on channel %0d cannot return by cycle %0d", read_id, channel,
                                            accept + 64));
      burst.read_id = read_id;
      burst.half[0] = first_half;
      burst.half[1] = second_half;
      burst.first = first;
      burst.stale = 0;
      pending[channel].push_back(burst);
      bus_free[channel] = first + 2;
    endfunction

    // pin values for cycle n, with read_id -1 when no bench read returns
    function void drive(int channel, int cycle, output bit valid, output half_t data, output int read_id,
                        output int half, output bit stale);
      valid = 0;
      read_id = -1;
      half = 0;
      stale = 0;
      data = {10{$urandom()}};
      if (pending[channel].size() > 0 && pending[channel][0].first < cycle - 1)
        fail("phy schedule", $sformatf("channel %0d missed cycle %0d", channel, pending[channel][0].first));
      if (pending[channel].size() > 0 && cycle >= pending[channel][0].first) begin
        half = cycle - pending[channel][0].first;
        valid = 1;
        data = pending[channel][0].half[half];
        read_id = pending[channel][0].read_id;
        stale = pending[channel][0].stale;
        if (half == 1) begin
          void'(pending[channel].pop_front());
          delivered[channel]++;
        end
      end else if (spurious_cycle[channel] == cycle) begin
        valid = 1;
      end
    endfunction

    function void make_stale();
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < pending[c].size(); i++)
          pending[c][i].stale = 1;
    endfunction

    function bit idle();
      return pending[0].size() == 0 && pending[1].size() == 0;
    endfunction

  endclass

endpackage
