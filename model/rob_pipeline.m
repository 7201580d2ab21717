-- noc_rob pipeline, one rule per clk edge

const
  TAGS: 2;
  RSP_CREDITS: 2;

  -- Injected design fault, 0 for the design itself
  FAULT: 0;

type
  tag_t: 0..TAGS-1;
  beat_t: 0..1;
  bit_t: 0..1;
  generation_t: 0..1;

  word_t: record
    data: bit_t;
    flag: bit_t;
  end;

var
  -- Tables and the macro (1R1W, synchronous read, rd_data holds)
  valid: array[tag_t] of array[beat_t] of boolean;
  error_flag: array[tag_t] of array[beat_t] of bit_t;
  macro: array[tag_t] of array[beat_t] of bit_t;
  rd_data: bit_t;
  head: tag_t;
  head_beat: beat_t;
  credits: 0..RSP_CREDITS;
  credit_reg: boolean;
  tag_release: boolean;

  -- Side information that travels with the macro read
  read_valid: boolean;
  read_tag: tag_t;
  read_beat: beat_t;
  read_error: bit_t;

  -- Output register at the l2_rsp pin
  out_valid: boolean;
  out_tag: tag_t;
  out_beat: beat_t;
  out_data: bit_t;
  out_error: bit_t;

  -- Ingress tag state
  outstanding: 0..TAGS;
  read_ok: boolean;
  next_issue: tag_t;

  -- Network and channel side: beats of issued tags still to come
  pending: array[tag_t] of array[beat_t] of boolean;

  -- Requester
  owed: 0..RSP_CREDITS;
  expect_tag: tag_t;
  expect_beat: beat_t;

  -- Reference: what was sent for each use of a tag
  issue_generation: array[tag_t] of generation_t;
  expect_generation: array[tag_t] of generation_t;
  sent: array[tag_t] of array[generation_t] of array[beat_t] of word_t;


startstate "reset"
begin
  for t: tag_t do
    for b: beat_t do
      valid[t][b] := false;
      pending[t][b] := false;
    end;
    issue_generation[t] := 0;
    expect_generation[t] := 1;
  end;
  undefine error_flag;
  undefine macro;
  undefine rd_data;
  head := 0;
  head_beat := 0;
  credits := 0;
  credit_reg := false;
  tag_release := false;

  read_valid := false;
  undefine read_tag;
  undefine read_beat;
  undefine read_error;

  out_valid := false;
  undefine out_tag;
  undefine out_beat;
  undefine out_data;
  undefine out_error;

  outstanding := 0;
  read_ok := true;
  next_issue := 0;

  owed := RSP_CREDITS;
  expect_tag := 0;
  expect_beat := 0;
  undefine sent;
end;


-- One clock edge. The inputs are the stage-2 output register (arrive),
-- the l2_rsp_credit pin (credit) and a read leaving the stage-1 buffer
-- (issue). A beat can arrive in the cycle after its read left stage 1,
-- far sooner than the network allows, to stress tag reuse.

ruleset arrive: boolean; tag: tag_t; beat: beat_t; data: bit_t; flag: bit_t;
        credit: boolean; issue: boolean do
  rule "clk edge"
    (arrive -> pending[tag][beat]) &
    (!arrive -> (tag = 0 & beat = 0 & data = 0 & flag = 0)) &
    (credit -> owed > 0) &
    (issue -> read_ok)
  ==>
  var read: boolean;
      release: boolean;
      t: tag_t;
      b: beat_t;
      g: generation_t;
  begin
    -- Read decision from the registered tables. A word written at this
    -- edge is not visible to it, so it is read one edge later at the earliest.
    read := valid[head][head_beat] & credits > 0;
    if FAULT = 1 & arrive & tag = head & beat = head_beat & credits > 0 then
      read := true;
    endif;
    if FAULT = 3 then
      read := valid[head][head_beat];
    endif;
    release := read & (head_beat = 1 | FAULT = 2);

    -- Requester takes the output register
    if out_valid then
      assert owed < RSP_CREDITS "flit at l2_rsp without a credit";
      assert out_tag = expect_tag & out_beat = expect_beat "response out of request order";
      g := expect_generation[out_tag];
      assert out_data = sent[out_tag][g][out_beat].data "wrong data at l2_rsp";
      assert out_error = sent[out_tag][g][out_beat].flag "wrong error flag at l2_rsp";
      undefine sent[out_tag][g][out_beat];
      owed := owed + 1;
      if out_beat = 1 then
        expect_tag := (expect_tag + 1) % TAGS;
        expect_generation[out_tag] := 1 - g;
      endif;
      expect_beat := 1 - out_beat;
    endif;
    if credit then
      owed := owed - 1;
    endif;

    -- Output register loads the macro data of the last read
    out_valid := read_valid;
    if read_valid then
      out_tag := read_tag;
      out_beat := read_beat;
      out_data := rd_data;
      out_error := read_error;
    else
      undefine out_tag;
      undefine out_beat;
      undefine out_data;
      undefine out_error;
    endif;

    -- Macro read, with the old word if the same word is written at this edge
    read_valid := read;
    if read then
      t := head;
      b := head_beat;
      rd_data := macro[t][b];
      read_tag := t;
      read_beat := b;
      read_error := error_flag[t][b];
      if FAULT != 4 then
        valid[t][b] := false;
        undefine error_flag[t][b];
      endif;
      if b = 1 then
        head := (head + 1) % TAGS;
      endif;
      head_beat := 1 - b;
    else
      undefine read_tag;
      undefine read_beat;
      undefine read_error;
    endif;

    -- Macro write from the stage-2 output register
    if arrive then
      if read then
        assert !(tag = t & beat = b) "word read in the cycle it is written";
      endif;
      assert !valid[tag][beat] "valid bit overwritten while live";
      valid[tag][beat] := true;
      error_flag[tag][beat] := flag;
      macro[tag][beat] := data;
      pending[tag][beat] := false;
      g := issue_generation[tag];
      sent[tag][g][beat].data := data;
      sent[tag][g][beat].flag := flag;
    endif;

    -- Credit counter, with the pin registered before use
    if read then
      credits := credits - 1;
    endif;
    if credit_reg then
      assert credits < RSP_CREDITS "credit counter overflow";
      credits := credits + 1;
    endif;
    credit_reg := credit;

    -- Ingress: tag_release is a register, read_ok accounts for this edge's issue
    if issue then
      t := next_issue;
      assert !pending[t][0] & !pending[t][1] "tag issued again before its beats arrived";
      issue_generation[t] := 1 - issue_generation[t];
      pending[t][0] := true;
      pending[t][1] := true;
      next_issue := (next_issue + 1) % TAGS;
      outstanding := outstanding + 1;
    endif;
    if tag_release then
      outstanding := outstanding - 1;
    endif;
    tag_release := release;
    read_ok := outstanding < TAGS;
  end;
end;


invariant "credits conserved on l2_rsp"
  credits + (credit_reg ? 1 : 0) + (read_valid ? 1 : 0) + (out_valid ? 1 : 0) + owed = RSP_CREDITS;

invariant "head follows the issued tags"
  (head + outstanding - (tag_release ? 1 : 0)) % TAGS = next_issue;

liveness "every issued read drains and every credit returns"
  outstanding = 0 & !tag_release & !read_valid & !out_valid & owed = 0 & !credit_reg;
