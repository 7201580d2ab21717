-- kenyaite-noc message protocol at the smallest size where requests collide

const
  PORTS: 2;
  CHANNELS: 1;
  TAGS: 2;
  SLOTS: 2;
  ENTRIES: 1;
  ADAPTER_ENTRIES: 1;
  RSP_CREDITS: 1;
  QUEUE_MAX: 2;
  EXPECT_MAX: TAGS + ENTRIES;

  -- Each port owns one sector in this channel and writes only that one.
  -- Sectors in any other channel are never written and read as 0.
  WRITE_CHANNEL: 0;

  -- 1: the register handshake in full, both synchronisers and both resets.
  -- 0: software sets CTRL.enable in one step.
  REGISTER_PORT: 0;

  -- Injected design fault, 0 for the design itself
  FAULT: 0;

type
  port_t: scalarset(PORTS);
  channel_t: 0..CHANNELS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..1;
  bit_t: 0..1;

  kind_t: enum { READ, WRITE, DATA };

  -- A write is a header and one data beat. A read carries the value its
  -- port last wrote (expect), for the channel to check; the field is the
  -- model's own and has no bits in the flit.
  request_t: record
    kind: kind_t;
    port: port_t;
    channel: channel_t;
    tag: tag_t;
    slot: slot_t;
    data: bit_t;
    expect: bit_t;
  end;

  queue_t: record
    entry: array[0..QUEUE_MAX-1] of request_t;
    count: 0..QUEUE_MAX;
  end;

  requester_t: record
    credits: 0..ENTRIES;
    write_open: boolean;
    shadow: bit_t;
    reads: 0..EXPECT_MAX;
    next_tag: tag_t;
    next_beat: beat_t;
    rsp_owed: 0..RSP_CREDITS;
  end;

  ingress_t: record
    buffer: queue_t;
    owed: 0..ENTRIES;
    next_tag: tag_t;
    outstanding: 0..TAGS;
  end;

  landing_t: record
    reserved: boolean;
    port: port_t;
    tag: tag_t;
    drained: array[beat_t] of boolean;
  end;

  adapter_t: record
    buffer: queue_t;
    owed: 0..ADAPTER_ENTRIES;
    packet_open: boolean;
    slot: array[slot_t] of landing_t;
  end;

  pending_t: record
    busy: array[beat_t] of boolean;
  end;

  hbm_t: record
    write_open: boolean;
    write_port: port_t;
    pending: array[slot_t] of pending_t;
  end;

  rob_t: record
    valid: array[tag_t] of array[beat_t] of boolean;
    head: tag_t;
    head_beat: beat_t;
    credits: 0..RSP_CREDITS;
  end;

  host_t: enum { HOST_IDLE, HOST_REQ };
  reg_side_t: enum { REG_IDLE, REG_REQ, REG_ACK };
  access_t: enum { ACCESS_IDLE, ACCESS_DONE };

var
  requester: array[port_t] of requester_t;
  ingress: array[port_t] of ingress_t;
  switch_credits: array[channel_t] of 0..ADAPTER_ENTRIES;
  lock_held: array[channel_t] of boolean;
  lock_port: array[channel_t] of port_t;
  adapter: array[channel_t] of adapter_t;
  hbm: array[channel_t] of hbm_t;
  memory: array[port_t] of bit_t;
  rob: array[port_t] of rob_t;

  -- Register port: host, reg_clk side, both synchronisers, clk side
  host: host_t;
  reg_side: reg_side_t;
  req_sync: boolean;
  access: access_t;
  ack_sync: boolean;
  served: boolean;
  needs_enable: boolean;
  enable: boolean;

  net_resets_left: 0..1;


-- Buffers and tables

procedure push(var q: queue_t; r: request_t; capacity: 0..QUEUE_MAX);
begin
  assert q.count < capacity "flit sent without a credit";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i := 0 to QUEUE_MAX - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

function tag_live(p: port_t; t: tag_t): boolean;
begin
  return (t + TAGS - rob[p].head) % TAGS < ingress[p].outstanding;
end;

function free_slot(c: channel_t): 0..SLOTS;
begin
  for s: slot_t do
    if !adapter[c].slot[s].reserved then
      return s;
    endif;
  end;
  return SLOTS;
end;

procedure release_slot(c: channel_t; s: slot_t);
begin
  adapter[c].slot[s].reserved := false;
  undefine adapter[c].slot[s].port;
  undefine adapter[c].slot[s].tag;
  for b: beat_t do
    adapter[c].slot[s].drained[b] := false;
  end;
end;

-- No trace of an earlier read with this tag may be left anywhere
function tag_unused(p: port_t; t: tag_t): boolean;
begin
  if rob[p].valid[t][0] | rob[p].valid[t][1] then
    return false;
  endif;
  for c: channel_t do
    for i := 0 to QUEUE_MAX - 1 do
      if i < adapter[c].buffer.count then
        if adapter[c].buffer.entry[i].kind = READ then
          if adapter[c].buffer.entry[i].port = p & adapter[c].buffer.entry[i].tag = t then
            return false;
          endif;
        endif;
      endif;
    end;
    for s: slot_t do
      if adapter[c].slot[s].reserved then
        if adapter[c].slot[s].port = p & adapter[c].slot[s].tag = t then
          return false;
        endif;
      endif;
    end;
  end;
  return true;
end;

procedure clear_channel(c: channel_t);
begin
  hbm[c].write_open := false;
  undefine hbm[c].write_port;
  for s: slot_t do
    hbm[c].pending[s].busy[0] := false;
    hbm[c].pending[s].busy[1] := false;
  end;
end;


-- Network reset: the block, and the requesters' and channels' link state.
-- Channel memory survives, so a port's sector now reads as whatever the
-- channel applied before the reset.

procedure network_reset();
begin
  for p: port_t do
    requester[p].credits := 0;
    requester[p].write_open := false;
    requester[p].shadow := memory[p];
    requester[p].reads := 0;
    requester[p].next_tag := 0;
    requester[p].next_beat := 0;
    requester[p].rsp_owed := RSP_CREDITS;

    undefine ingress[p].buffer.entry;
    ingress[p].buffer.count := 0;
    ingress[p].owed := ENTRIES;
    ingress[p].next_tag := 0;
    ingress[p].outstanding := 0;

    for t: tag_t do
      for b: beat_t do
        rob[p].valid[t][b] := false;
      end;
    end;
    rob[p].head := 0;
    rob[p].head_beat := 0;
    rob[p].credits := 0;
  end;

  for c: channel_t do
    switch_credits[c] := 0;
    lock_held[c] := false;
    undefine lock_port[c];

    undefine adapter[c].buffer.entry;
    adapter[c].buffer.count := 0;
    adapter[c].owed := ADAPTER_ENTRIES;
    adapter[c].packet_open := false;
    for s: slot_t do
      release_slot(c, s);
    end;

    if FAULT != 2 then
      clear_channel(c);
    endif;
  end;
end;


startstate "reset"
begin
  for p: port_t do
    memory[p] := 0;
  end;
  for c: channel_t do
    clear_channel(c);
  end;
  network_reset();

  host := HOST_IDLE;
  reg_side := REG_IDLE;
  req_sync := false;
  access := ACCESS_IDLE;
  ack_sync := false;
  served := false;
  needs_enable := true;
  enable := false;

  net_resets_left := 1;
end;


-- Requesters

ruleset p: port_t; c: channel_t do
  rule "requester sends a read"
    requester[p].credits > 0 & !requester[p].write_open
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := READ;
    r.port := p;
    r.channel := c;
    if c = WRITE_CHANNEL then
      r.expect := requester[p].shadow;
    else
      r.expect := 0;
    endif;
    push(ingress[p].buffer, r, ENTRIES);
    requester[p].credits := requester[p].credits - 1;
    assert requester[p].reads < EXPECT_MAX "more reads outstanding than tags and buffer entries";
    requester[p].reads := requester[p].reads + 1;
  end;
end;

ruleset p: port_t do
  rule "requester sends a write header"
    requester[p].credits > 0 & !requester[p].write_open
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := WRITE;
    r.port := p;
    r.channel := WRITE_CHANNEL;
    push(ingress[p].buffer, r, ENTRIES);
    requester[p].credits := requester[p].credits - 1;
    requester[p].write_open := true;
  end;

  -- Every write flips its sector, so a read that passes a write, or is
  -- passed by one, returns the wrong value
  rule "requester sends a write beat"
    requester[p].credits > 0 & requester[p].write_open
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := DATA;
    r.data := 1 - requester[p].shadow;
    push(ingress[p].buffer, r, ENTRIES);
    requester[p].credits := requester[p].credits - 1;
    requester[p].shadow := r.data;
    requester[p].write_open := false;
  end;

  rule "requester returns an l2_rsp credit"
    requester[p].rsp_owed > 0
  ==>
  begin
    requester[p].rsp_owed := requester[p].rsp_owed - 1;
    rob[p].credits := rob[p].credits + 1;
  end;

  -- l2_req credits wait in the ingress until software sets CTRL.enable
  rule "ingress returns an l2_req credit"
    ingress[p].owed > 0 & (enable | FAULT = 7)
  ==>
  begin
    ingress[p].owed := ingress[p].owed - 1;
    requester[p].credits := requester[p].credits + 1;
  end;
end;


-- Request switch, from the stage-1 buffers to the adapters

ruleset p: port_t; c: channel_t do
  rule "request switch forwards a header"
    ingress[p].buffer.count > 0 &
    ingress[p].buffer.entry[0].kind != DATA &
    ingress[p].buffer.entry[0].channel = c &
    (!lock_held[c] | (FAULT = 1 & ingress[p].buffer.entry[0].kind = READ)) &
    (switch_credits[c] > 0 | FAULT = 10) &
    (ingress[p].buffer.entry[0].kind = WRITE | ingress[p].outstanding < TAGS | FAULT = 5)
  ==>
  var r: request_t;
  begin
    r := ingress[p].buffer.entry[0];
    pop(ingress[p].buffer);
    ingress[p].owed := ingress[p].owed + 1;

    if r.kind = READ then
      assert tag_unused(p, ingress[p].next_tag) "tag taken while a copy of its last read is still live";
      r.tag := ingress[p].next_tag;
      ingress[p].next_tag := (ingress[p].next_tag + 1) % TAGS;
      if ingress[p].outstanding < TAGS then
        ingress[p].outstanding := ingress[p].outstanding + 1;
      endif;
      assert !adapter[c].packet_open "read header inside a write packet";
    else
      lock_held[c] := true;
      lock_port[c] := p;
      assert !adapter[c].packet_open "write header inside a write packet";
      adapter[c].packet_open := true;
    endif;
    push(adapter[c].buffer, r, ADAPTER_ENTRIES);
    switch_credits[c] := switch_credits[c] - 1;
  end;

  rule "request switch forwards a write beat"
    ingress[p].buffer.count > 0 &
    ingress[p].buffer.entry[0].kind = DATA &
    lock_held[c] & lock_port[c] = p &
    switch_credits[c] > 0
  ==>
  begin
    assert adapter[c].packet_open "write beat without a header";
    adapter[c].packet_open := false;
    push(adapter[c].buffer, ingress[p].buffer.entry[0], ADAPTER_ENTRIES);
    pop(ingress[p].buffer);
    ingress[p].owed := ingress[p].owed + 1;
    switch_credits[c] := switch_credits[c] - 1;
    lock_held[c] := false;
    undefine lock_port[c];
  end;
end;

ruleset p: port_t do
  rule "write beat at an input that holds no output"
    ingress[p].buffer.count > 0 &
    ingress[p].buffer.entry[0].kind = DATA &
    !exists c: channel_t do lock_held[c] & lock_port[c] = p end
  ==>
  begin
    error "write beat at a switch input that holds no output";
  end;
end;


-- Channel adapters and channels. A channel accepts a request as the
-- adapter issues it.

procedure channel_accepts(c: channel_t; r: request_t);
begin
  switch r.kind
  case READ:
    assert !hbm[c].write_open "read inside a write packet at the channel";
    assert !hbm[c].pending[r.slot].busy[0] & !hbm[c].pending[r.slot].busy[1]
      "landing slot reused while the channel still owes its beats";
    hbm[c].pending[r.slot].busy[0] := true;
    hbm[c].pending[r.slot].busy[1] := true;
    if c = WRITE_CHANNEL then
      assert memory[r.port] = r.expect "read did not return the port's last write";
    endif;
  case WRITE:
    assert !hbm[c].write_open "write header inside a write packet at the channel";
    hbm[c].write_open := true;
    hbm[c].write_port := r.port;
  case DATA:
    assert hbm[c].write_open "write beat without a header at the channel";
    memory[hbm[c].write_port] := r.data;
    hbm[c].write_open := false;
    undefine hbm[c].write_port;
  endswitch;
end;

ruleset c: channel_t do
  rule "adapter returns a request credit"
    adapter[c].owed > 0
  ==>
  begin
    adapter[c].owed := adapter[c].owed - 1;
    switch_credits[c] := switch_credits[c] + 1;
  end;

  -- A read issues only with a free landing slot, and everything behind it waits
  rule "adapter issues a read"
    adapter[c].buffer.count > 0 &
    adapter[c].buffer.entry[0].kind = READ &
    free_slot(c) < SLOTS
  ==>
  var r: request_t;
      s: slot_t;
  begin
    r := adapter[c].buffer.entry[0];
    s := free_slot(c);
    r.slot := s;
    adapter[c].slot[s].reserved := true;
    adapter[c].slot[s].port := r.port;
    adapter[c].slot[s].tag := r.tag;
    pop(adapter[c].buffer);
    adapter[c].owed := adapter[c].owed + 1;
    channel_accepts(c, r);
  end;

  rule "adapter issues a write flit"
    adapter[c].buffer.count > 0 &
    adapter[c].buffer.entry[0].kind != READ
  ==>
  begin
    if FAULT != 8 then
      channel_accepts(c, adapter[c].buffer.entry[0]);
    endif;
    pop(adapter[c].buffer);
    adapter[c].owed := adapter[c].owed + 1;
  end;
end;

-- Beats of one read, and of different slots, come back in any order. A
-- beat lands and crosses the response network in one step, so the
-- network here keeps no state. The slot is freed with its second beat.
ruleset c: channel_t; s: slot_t; b: beat_t do
  rule "channel returns a beat"
    hbm[c].pending[s].busy[b]
  ==>
  var p: port_t;
      t: tag_t;
  begin
    assert adapter[c].slot[s].reserved "response for a free landing slot";
    assert !adapter[c].slot[s].drained[b] "beat landed twice";
    p := adapter[c].slot[s].port;
    t := adapter[c].slot[s].tag;
    assert tag_live(p, t) "response for a tag that is not in use";
    assert !rob[p].valid[t][b] "reorder buffer entry overwritten while valid";
    rob[p].valid[t][b] := true;
    hbm[c].pending[s].busy[b] := false;

    adapter[c].slot[s].drained[b] := true;
    if (adapter[c].slot[s].drained[0] & adapter[c].slot[s].drained[1]) | FAULT = 6 then
      release_slot(c, s);
    endif;
  end;
end;


-- Reorder buffers

ruleset p: port_t do
  rule "reorder buffer drains the head beat"
    (rob[p].valid[rob[p].head][rob[p].head_beat] | (FAULT = 9 & rob[p].valid[rob[p].head][1])) &
    rob[p].credits > 0
  ==>
  var t: tag_t;
      b: beat_t;
  begin
    t := rob[p].head;
    b := rob[p].head_beat;
    if FAULT = 9 & rob[p].valid[t][1] then
      b := 1;
    endif;
    assert requester[p].reads > 0 "response with no read outstanding";
    assert requester[p].next_tag = t & requester[p].next_beat = b "response out of request order";

    rob[p].valid[t][b] := false;
    rob[p].credits := rob[p].credits - 1;
    requester[p].rsp_owed := requester[p].rsp_owed + 1;

    if b = 0 then
      rob[p].head_beat := 1;
      requester[p].next_beat := 1;
    else
      rob[p].head_beat := 0;
      rob[p].head := (t + 1) % TAGS;
      ingress[p].outstanding := ingress[p].outstanding - 1;

      requester[p].next_beat := 0;
      requester[p].next_tag := (t + 1) % TAGS;
      requester[p].reads := requester[p].reads - 1;
    endif;
  end;
end;


-- Register port. Software only ever writes CTRL.enable = 1 here.

rule "software sets enable"
  REGISTER_PORT = 0 & needs_enable
==>
begin
  enable := true;
  needs_enable := false;
end;

rule "software starts the enable write"
  REGISTER_PORT = 1 &
  host = HOST_IDLE & reg_side != REG_ACK & needs_enable
==>
begin
  host := HOST_REQ;
  served := false;
end;

-- A new request goes to clk only after the last acknowledge has left the
-- synchroniser, otherwise the host can take a stale one
rule "register port forwards the request"
  REGISTER_PORT = 1 &
  reg_side = REG_IDLE & host = HOST_REQ & (!ack_sync | FAULT = 3)
==>
begin
  reg_side := REG_REQ;
end;

rule "register port raises reg_ack"
  REGISTER_PORT = 1 &
  reg_side = REG_REQ & ack_sync
==>
begin
  reg_side := REG_ACK;
end;

rule "host takes reg_ack"
  REGISTER_PORT = 1 &
  host = HOST_REQ & reg_side = REG_ACK
==>
begin
  assert served "acknowledge for an access that was never applied";
  host := HOST_IDLE;
  needs_enable := false;
end;

rule "register port lowers reg_ack"
  REGISTER_PORT = 1 &
  reg_side = REG_ACK & host = HOST_IDLE
==>
begin
  reg_side := REG_IDLE;
end;

rule "request synchroniser settles"
  REGISTER_PORT = 1 &
  req_sync != (reg_side != REG_IDLE)
==>
begin
  req_sync := reg_side != REG_IDLE;
end;

rule "noc_regs applies the write"
  REGISTER_PORT = 1 &
  access = ACCESS_IDLE & req_sync
==>
begin
  enable := true;
  served := true;
  access := ACCESS_DONE;
end;

rule "noc_regs lowers its acknowledge"
  REGISTER_PORT = 1 &
  access = ACCESS_DONE & !req_sync
==>
begin
  access := ACCESS_IDLE;
end;

rule "acknowledge synchroniser settles"
  REGISTER_PORT = 1 &
  ack_sync != (access = ACCESS_DONE)
==>
begin
  ack_sync := access = ACCESS_DONE;
end;


-- Resets. Either lasts longer than a synchroniser, so each side sees a
-- settled request afterwards.

rule "network reset"
  net_resets_left > 0
==>
begin
  net_resets_left := 0;
  network_reset();
  needs_enable := true;
  req_sync := reg_side != REG_IDLE;

  -- noc_regs keeps its handshake through rst_n and applies the write again
  -- if its acknowledge was still up, because the host may not have taken it
  enable := false;
  if FAULT = 4 then
    access := ACCESS_IDLE;
  elsif access = ACCESS_DONE then
    enable := true;
  endif;
end;

-- Only while a handshake is open, since it changes nothing otherwise
rule "register port reset"
  REGISTER_PORT = 1 &
  (host != HOST_IDLE | reg_side != REG_IDLE | req_sync | access != ACCESS_IDLE | ack_sync)
==>
begin
  host := HOST_IDLE;
  reg_side := REG_IDLE;
  req_sync := false;
  access := ACCESS_IDLE;
end;


-- Properties

invariant "credits conserved on every link"
  (forall p: port_t do
     requester[p].credits + ingress[p].owed + ingress[p].buffer.count = ENTRIES &
     rob[p].credits + requester[p].rsp_owed = RSP_CREDITS
   end) &
  (forall c: channel_t do
     switch_credits[c] + adapter[c].owed + adapter[c].buffer.count = ADAPTER_ENTRIES
   end);

invariant "tags taken and freed in order"
  forall p: port_t do
    (rob[p].head + ingress[p].outstanding) % TAGS = ingress[p].next_tag
  end;

invariant "a landing slot has one owner"
  forall c: channel_t do forall s: slot_t do
    (hbm[c].pending[s].busy[0] | hbm[c].pending[s].busy[1]) -> adapter[c].slot[s].reserved
  end end;

invariant "no l2_req credit before software sets enable"
  !enable -> forall p: port_t do requester[p].credits = 0 & ingress[p].buffer.count = 0 end;

invariant "a completed enable write holds"
  (host = HOST_IDLE & !needs_enable) -> enable;

function quiescent(): boolean;
begin
  return
    net_resets_left = 0 &
    host = HOST_IDLE & reg_side = REG_IDLE & access = ACCESS_IDLE & !needs_enable &
    (forall p: port_t do
       ingress[p].buffer.count = 0 & ingress[p].outstanding = 0 & ingress[p].owed = 0 &
       !requester[p].write_open & requester[p].rsp_owed = 0
     end) &
    (forall c: channel_t do
       adapter[c].buffer.count = 0 & adapter[c].owed = 0 &
       (forall s: slot_t do !adapter[c].slot[s].reserved end)
     end);
end;

liveness "every request completes and every credit returns" REGISTER_PORT = 0 | quiescent();
