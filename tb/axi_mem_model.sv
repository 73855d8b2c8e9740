// ----------------------------------------------------------------
// axi_mem_model.sv: AXI4 memory model with latency and error injection
// ----------------------------------------------------------------

package axi_mem_pkg;

  typedef struct {
    longint              addr;
    int                  id;
    int                  len;
    int                  epoch;
    logic [1:0]          resp;
    longint              aw_cycle;
    longint              first_w_cycle;
    longint              cycle;
    logic [15:0][255:0]  data;
    logic [15:0][31:0]   strb;
  } write_event_t;

  typedef struct {
    longint addr;
    int     id;
    int     len;
    int     epoch;
    logic [1:0] resp;
    longint cycle;
  } access_event_t;

endpackage

module axi_mem_model #(
  parameter int ADDR_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            awid,
  input  logic [ADDR_WIDTH-1:0] awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,
  input  logic                  awvalid,
  output logic                  awready,
  input  logic [255:0]          wdata,
  input  logic [31:0]           wstrb,
  input  logic                  wlast,
  input  logic                  wvalid,
  output logic                  wready,
  output logic [3:0]            bid,
  output logic [1:0]            bresp,
  output logic                  bvalid,
  input  logic                  bready,
  input  logic [3:0]            arid,
  input  logic [ADDR_WIDTH-1:0] araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  input  logic                  arvalid,
  output logic                  arready,
  output logic [3:0]            rid,
  output logic [255:0]          rdata,
  output logic [1:0]            rresp,
  output logic                  rlast,
  output logic                  rvalid,
  input  logic                  rready
);

  localparam int MAX_OUTSTANDING = 8;
  localparam int DRAIN_CYCLES    = 3;

  // ----------------------------------------------------------------
  // Settings, written by the testbench
  // ----------------------------------------------------------------

  string   name;
  int      read_latency;
  int      write_latency;
  int      ready_percent;
  bit      reorder;
  longint  overlap_low;
  longint  overlap_high;

  // Memory in 32-byte beats, and injected errors by burst address
  logic [255:0] mem             [longint];
  int           write_fail      [longint];
  logic [1:0]   write_fail_resp [longint];
  int           read_fail       [longint];
  logic [1:0]   read_fail_resp  [longint];

  // Write responses held by burst address: -1 holds until the testbench
  // sets the cycle from which the response may be given
  longint       write_release   [longint];

  // Stray responses by burst address: a one-beat read response or a write
  // response with ID bits [3:2] not 0, sent just ahead of the burst's own
  int           read_stray      [longint];
  int           write_stray     [longint];
  int           strays_sent;

  // ----------------------------------------------------------------
  // Events for the scoreboard
  // ----------------------------------------------------------------

  import axi_mem_pkg::*;

  write_event_t  write_events [$];
  access_event_t read_events  [$];
  access_event_t b_events     [$];

  int      errors;
  int      epoch;
  longint  cycle;

  function automatic void fail(string message);
    $display("[cycle %0d] ERROR %s: %s", cycle, name, message);
    errors++;
  endfunction

  // ----------------------------------------------------------------
  // Transactions
  // ----------------------------------------------------------------

  typedef struct {
    longint     addr;
    int         id;
    int         len;
    int         epoch;
    longint     aw_cycle;
    longint     ready_cycle;
    logic [1:0] resp;
    bit         stray;
  } transaction_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
    longint       cycle;
  } write_beat_t;

  transaction_t aw_waiting [$];
  write_beat_t  w_waiting  [$];
  transaction_t b_queue    [$];
  transaction_t r_queue    [$];
  transaction_t writes_open [$];
  int           reads_open;
  bit           r_busy;
  transaction_t r_current;
  bit           b_busy;
  transaction_t b_current;
  int           r_beat;
  int           rst_high_cycles;

  // ----------------------------------------------------------------
  // Request checks
  // ----------------------------------------------------------------

  function automatic void check_request(string channel, longint addr, logic [7:0] len,
                                        logic [2:0] size, logic [1:0] burst);
    longint last_byte;
    if (burst != 2'b01)
      fail($sformatf("%s burst %0d is not INCR", channel, burst));
    if (size != 3'd5)
      fail($sformatf("%s size %0d is not 5", channel, size));
    if (len != 8'd0 && len != 8'd1 && len != 8'd15)
      fail($sformatf("%s len %0d", channel, len));
    last_byte = (addr & ~longint'(31)) + 32 * (longint'(len) + 1) - 1;
    if ((addr >> 12) != (last_byte >> 12))
      fail($sformatf("%s burst at %h crosses 4 KB", channel, addr));
    if (len != 8'd0 && addr[4:0] != 0)
      fail($sformatf("%s burst at %h is not beat aligned", channel, addr));
  endfunction

  // Requests held until taken
  logic                  aw_held;
  logic [ADDR_WIDTH+16:0] aw_held_payload;
  logic                  ar_held;
  logic [ADDR_WIDTH+16:0] ar_held_payload;
  logic                  w_held;
  logic [288:0]          w_held_payload;

  // ----------------------------------------------------------------
  // Clocked behaviour
  // ----------------------------------------------------------------

  initial begin
    name          = "axi";
    read_latency  = 16;
    write_latency = 16;
    ready_percent = 100;
    reorder       = 1'b0;
    overlap_low   = 0;
    overlap_high  = 0;
    errors        = 0;
    strays_sent   = 0;
    epoch         = 0;
    cycle         = 0;
    reads_open    = 0;
    r_busy        = 1'b0;
    r_beat        = 0;
    rst_high_cycles = 0;
    aw_held       = 1'b0;
    ar_held       = 1'b0;
    w_held        = 1'b0;
    aw_held_payload = '0;
    ar_held_payload = '0;
    w_held_payload  = '0;
    r_current     = '{default: 0};
    b_current     = '{default: 0};
    b_busy        = 1'b0;
    awready       = 1'b0;
    wready        = 1'b0;
    arready       = 1'b0;
    bvalid        = 1'b0;
    bid           = '0;
    bresp         = '0;
    rvalid        = 1'b0;
    rid           = '0;
    rdata         = '0;
    rresp         = '0;
    rlast         = 1'b0;
  end

  function automatic bit pick_ready();
    return ready_percent >= 100 || ($urandom % 100) < ready_percent;
  endfunction

  function automatic bit write_held(longint addr);
    return write_release.exists(addr) && (write_release[addr] < 0 || write_release[addr] > cycle);
  endfunction

  // Oldest ready entry of some ID; entries of one ID keep their order. A
  // stray response is ordered with the ID bits [1:0] of its burst.
  function automatic int pick_b();
    int  chosen;
    bit  seen [16];
    chosen = -1;
    foreach (seen[i])
      seen[i] = 1'b0;
    foreach (b_queue[i]) begin
      if (!seen[b_queue[i].id % 4] && b_queue[i].ready_cycle <= cycle && !write_held(b_queue[i].addr)
          && (chosen < 0 || (reorder && ($urandom % 2) == 0)))
        chosen = i;
      seen[b_queue[i].id % 4] = 1'b1;
    end
    return chosen;
  endfunction

  function automatic int pick_r();
    int  chosen;
    bit  seen [16];
    chosen = -1;
    foreach (seen[i])
      seen[i] = 1'b0;
    foreach (r_queue[i]) begin
      if (!seen[r_queue[i].id % 4] && r_queue[i].ready_cycle <= cycle
          && (chosen < 0 || (reorder && ($urandom % 2) == 0)))
        chosen = i;
      seen[r_queue[i].id % 4] = 1'b1;
    end
    return chosen;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // One beat or response with the burst's lane and a foreign ID
  function automatic transaction_t stray_of(transaction_t t, logic [1:0] resp);
    transaction_t s;
    s       = t;
    s.id    = t.id % 4 + 4 * (1 + int'($urandom % 3));
    s.len   = 0;
    s.resp  = resp;
    s.stray = 1'b1;
    return s;
  endfunction

  // Responses of transactions from before a reset are dropped once it has
  // been released for DRAIN_CYCLES, as the interconnect must.
  function automatic void drop_old();
    for (int i = aw_waiting.size() - 1; i >= 0; i--)
      if (aw_waiting[i].epoch != epoch)
        aw_waiting.delete(i);
    for (int i = b_queue.size() - 1; i >= 0; i--)
      if (b_queue[i].epoch != epoch)
        b_queue.delete(i);
    for (int i = r_queue.size() - 1; i >= 0; i--)
      if (r_queue[i].epoch != epoch) begin
        if (!r_queue[i].stray)
          reads_open--;
        r_queue.delete(i);
      end
    for (int i = writes_open.size() - 1; i >= 0; i--)
      if (writes_open[i].epoch != epoch)
        writes_open.delete(i);
    w_waiting.delete();
  endfunction

  always @(posedge clk) begin
    transaction_t t;
    write_beat_t  beat;
    write_event_t w_event;
    longint       beat_address;
    int           index;

    cycle <= cycle + 1;

    // reset epochs
    if (!rst_n) begin
      if (rst_high_cycles != 0 || cycle == 0)
        epoch = epoch + 1;
      rst_high_cycles = 0;
    end else if (rst_high_cycles <= DRAIN_CYCLES) begin
      rst_high_cycles = rst_high_cycles + 1;
      if (rst_high_cycles > DRAIN_CYCLES) begin
        drop_old();
        if (r_busy && r_current.epoch != epoch) begin
          r_busy = 1'b0;
          if (!r_current.stray)
            reads_open--;
          rvalid <= 1'b0;
        end
        if (b_busy && b_current.epoch != epoch) begin
          b_busy = 1'b0;
          bvalid <= 1'b0;
        end
      end
    end

    // held requests
    if (rst_n && aw_held && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst} !== aw_held_payload))
      fail("AW request changed or withdrawn before it was taken");
    if (rst_n && ar_held && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst} !== ar_held_payload))
      fail("AR request changed or withdrawn before it was taken");
    if (rst_n && w_held && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_held_payload))
      fail("W beat changed or withdrawn before it was taken");
    aw_held         = rst_n && awvalid === 1'b1 && !awready;
    aw_held_payload = {awid, awaddr, awlen, awsize, awburst};
    ar_held         = rst_n && arvalid === 1'b1 && !arready;
    ar_held_payload = {arid, araddr, arlen, arsize, arburst};
    w_held          = rst_n && wvalid === 1'b1 && !wready;
    w_held_payload  = {wdata, wstrb, wlast};

    // requests count only once the reset has been released
    // AW
    if (rst_n && awvalid === 1'b1 && awready) begin
      check_request("AW", longint'(awaddr), awlen, awsize, awburst);
      t.addr        = longint'(awaddr);
      t.id          = int'(awid);
      t.len         = int'(awlen);
      t.epoch       = epoch;
      t.aw_cycle    = cycle;
      t.ready_cycle = 0;
      t.resp        = 2'b00;
      t.stray       = 1'b0;
      aw_waiting.push_back(t);
      writes_open.push_back(t);
      if (writes_open.size() > MAX_OUTSTANDING)
        fail($sformatf("%0d writes outstanding", writes_open.size()));
    end

    // W
    if (rst_n && wvalid === 1'b1 && wready) begin
      beat.data  = wdata;
      beat.strb  = wstrb;
      beat.last  = wlast;
      beat.cycle = cycle;
      w_waiting.push_back(beat);
    end

    // a burst is complete once its AW and all its beats are in
    while (aw_waiting.size() != 0 && w_waiting.size() > aw_waiting[0].len) begin
      t = aw_waiting.pop_front();
      w_event.addr          = t.addr;
      w_event.id            = t.id;
      w_event.len           = t.len;
      w_event.epoch         = t.epoch;
      w_event.aw_cycle      = t.aw_cycle;
      w_event.first_w_cycle = w_waiting[0].cycle;
      w_event.cycle         = cycle;
      w_event.data          = '0;
      w_event.strb          = '0;
      t.resp = 2'b00;
      if (write_fail.exists(t.addr) && write_fail[t.addr] > 0) begin
        write_fail[t.addr] = write_fail[t.addr] - 1;
        t.resp = write_fail_resp[t.addr];
      end
      for (int b = 0; b <= t.len; b++) begin
        beat = w_waiting.pop_front();
        if (beat.last !== (b == t.len))
          fail($sformatf("WLAST %b on beat %0d of %0d at %h", beat.last, b, t.len + 1, t.addr));
        if (t.len != 0 && beat.strb !== '1)
          fail($sformatf("partial strobe %h in a burst at %h", beat.strb, t.addr));
        w_event.data[b] = beat.data;
        w_event.strb[b] = beat.strb;
        // a refused write leaves memory as it was
        if (t.resp == 2'b00) begin
          beat_address = (t.addr >> 5) + b;
          if (!mem.exists(beat_address))
            mem[beat_address] = '0;
          for (int i = 0; i < 32; i++)
            if (beat.strb[i])
              mem[beat_address][8*i +: 8] = beat.data[8*i +: 8];
        end
      end
      w_event.resp  = t.resp;
      t.ready_cycle = cycle + write_latency;
      if (write_stray.exists(t.addr) && write_stray[t.addr] > 0) begin
        write_stray[t.addr] = write_stray[t.addr] - 1;
        b_queue.push_back(stray_of(t, 2'b11));
      end
      b_queue.push_back(t);
      write_events.push_back(w_event);
    end

    // B
    if (bvalid && bready === 1'b1 && b_current.stray) begin
      strays_sent++;
      b_busy = 1'b0;
      bvalid <= 1'b0;
    end else if (bvalid && bready === 1'b1) begin
      index = -1;
      foreach (writes_open[i])
        if (index < 0 && writes_open[i].id == b_current.id && writes_open[i].addr == b_current.addr)
          index = i;
      if (index >= 0)
        writes_open.delete(index);
      b_events.push_back('{addr: b_current.addr, id: b_current.id, len: b_current.len,
                           epoch: b_current.epoch, resp: b_current.resp, cycle: cycle});
      b_busy = 1'b0;
      bvalid <= 1'b0;
    end
    if (!b_busy) begin
      index = pick_b();
      if (index >= 0) begin
        b_current = b_queue[index];
        b_queue.delete(index);
        b_busy = 1'b1;
        bvalid <= 1'b1;
        bid    <= 4'(b_current.id);
        bresp  <= b_current.resp;
      end
    end

    // AR
    if (rst_n && arvalid === 1'b1 && arready) begin
      check_request("AR", longint'(araddr), arlen, arsize, arburst);
      t.addr        = longint'(araddr);
      t.id          = int'(arid);
      t.len         = int'(arlen);
      t.epoch       = epoch;
      t.aw_cycle    = cycle;
      t.ready_cycle = cycle + read_latency;
      t.resp        = 2'b00;
      t.stray       = 1'b0;
      if (read_fail.exists(t.addr) && read_fail[t.addr] > 0) begin
        read_fail[t.addr] = read_fail[t.addr] - 1;
        t.resp = read_fail_resp[t.addr];
      end
      if (t.addr >= overlap_low && t.addr < overlap_high)
        foreach (writes_open[i])
          if ((writes_open[i].addr >> 6) == (t.addr >> 6) && writes_open[i].epoch == epoch)
            fail($sformatf("read of %h while a write of it is outstanding", t.addr));
      if (read_stray.exists(t.addr) && read_stray[t.addr] > 0) begin
        read_stray[t.addr] = read_stray[t.addr] - 1;
        r_queue.push_back(stray_of(t, 2'b10));
      end
      r_queue.push_back(t);
      reads_open++;
      if (reads_open > MAX_OUTSTANDING)
        fail($sformatf("%0d reads outstanding", reads_open));
      read_events.push_back('{addr: t.addr, id: t.id, len: t.len, epoch: t.epoch,
                              resp: t.resp, cycle: cycle});
    end

    // R, one burst at a time
    if (rvalid && rready === 1'b1) begin
      r_beat++;
      rvalid <= 1'b0;
      if (r_beat > r_current.len) begin
        r_busy = 1'b0;
        if (r_current.stray)
          strays_sent++;
        else
          reads_open--;
      end
    end
    if (!r_busy) begin
      index = pick_r();
      if (index >= 0) begin
        r_current = r_queue[index];
        r_queue.delete(index);
        r_busy = 1'b1;
        r_beat = 0;
      end
    end
    if (r_busy && !(rvalid && rready !== 1'b1)) begin
      beat_address = (r_current.addr >> 5) + r_beat;
      rvalid <= 1'b1;
      rid    <= 4'(r_current.id);
      rresp  <= r_current.resp;
      rlast  <= (r_beat == r_current.len);
      if (r_current.stray)
        rdata <= random_beat();
      else
        rdata <= mem.exists(beat_address) ? mem[beat_address] : '0;
    end

    awready <= pick_ready();
    wready  <= pick_ready();
    arready <= pick_ready();
  end

endmodule
