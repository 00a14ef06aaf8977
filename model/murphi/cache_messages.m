-- Bucket cache fill and write-back messages

const
  BUCKETS: 3;
  WAYS: 2;
  QUEUE_DEPTH: 2;

type
  bucket_t: 0 .. BUCKETS - 1;
  way_t: 0 .. WAYS - 1;
  version_t: 0 .. 3;
  slot_t: 0 .. QUEUE_DEPTH - 1;
  count_t: 0 .. QUEUE_DEPTH;

  line_t: record
    valid: boolean;
    dirty: boolean;
    tag: bucket_t;
    data: version_t;
  end;

  bucket_queue_t: record
    count: count_t;
    item: array [slot_t] of bucket_t;
  end;

  data_queue_t: record
    count: count_t;
    item: array [slot_t] of version_t;
  end;

  writeback_t: record
    valid: boolean;
    tag: bucket_t;
    data: version_t;
  end;

  axi_write_t: record
    valid: boolean;
    address_sent: boolean;
    data_sent: boolean;
    tag: bucket_t;
    data: version_t;
  end;

var
  line: array [way_t] of line_t;
  pointer: way_t;
  filling: array [bucket_t] of boolean;
  fill_order: bucket_queue_t;
  writeback: writeback_t;
  axi_write: axi_write_t;
  awaiting_response: bucket_queue_t;
  ar_channel: bucket_queue_t;
  r_channel: data_queue_t;
  aw_channel: bucket_queue_t;
  w_channel: data_queue_t;
  b_channel: count_t;
  dram: array [bucket_t] of version_t;
  reference: array [bucket_t] of version_t;

-- queue helpers

procedure push_bucket(var queue: bucket_queue_t; value: bucket_t);
begin
  assert queue.count < QUEUE_DEPTH "bucket queue overflow";
  queue.item[queue.count] := value;
  queue.count := queue.count + 1;
end;

procedure pop_bucket(var queue: bucket_queue_t);
begin
  assert queue.count > 0 "bucket queue underflow";
  for i: slot_t do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure push_data(var queue: data_queue_t; value: version_t);
begin
  assert queue.count < QUEUE_DEPTH "data queue overflow";
  queue.item[queue.count] := value;
  queue.count := queue.count + 1;
end;

procedure pop_data(var queue: data_queue_t);
begin
  assert queue.count > 0 "data queue underflow";
  for i: slot_t do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

function queue_holds(queue: bucket_queue_t; value: bucket_t): boolean;
begin
  for i: slot_t do
    if i < queue.count & queue.item[i] = value then
      return true;
    end;
  end;
  return false;
end;

function cached(bucket: bucket_t): boolean;
begin
  return exists w: way_t do line[w].valid & line[w].tag = bucket endexists;
end;

function writeback_pending(bucket: bucket_t): boolean;
begin
  return (writeback.valid & writeback.tag = bucket)
       | queue_holds(awaiting_response, bucket);
end;

procedure evict(way: way_t);
begin
  if line[way].dirty then
    writeback.valid := true;
    writeback.tag := line[way].tag;
    writeback.data := line[way].data;
  end;
  line[way].valid := false;
  line[way].dirty := false;
  undefine line[way].tag;
  undefine line[way].data;
end;

procedure clear_axi_write();
begin
  axi_write.valid := false;
  axi_write.address_sent := false;
  axi_write.data_sent := false;
  undefine axi_write.tag;
  undefine axi_write.data;
end;

-- cache side

ruleset b: bucket_t do
  rule "insert on a hit"
    exists w: way_t do line[w].valid & line[w].tag = b endexists
  ==>
  begin
    for w: way_t do
      if line[w].valid & line[w].tag = b then
        line[w].data := (line[w].data + 1) % 4;
        line[w].dirty := true;
      end;
    end;
    reference[b] := (reference[b] + 1) % 4;
  end;

  rule "issue a fill"
    !cached(b) & !filling[b] & !writeback_pending(b)
    & fill_order.count < QUEUE_DEPTH & ar_channel.count < QUEUE_DEPTH
  ==>
  begin
    push_bucket(ar_channel, b);
    push_bucket(fill_order, b);
    filling[b] := true;
  end;
end;

rule "install a fill"
  r_channel.count > 0
  & !(line[pointer].valid & line[pointer].dirty & writeback.valid)
==>
var bucket: bucket_t;
begin
  assert fill_order.count > 0 "R beat with no fill outstanding";
  bucket := fill_order.item[0];
  assert filling[bucket] "R beat for a bucket that is not filling";
  assert !cached(bucket) "fill for a bucket already cached";
  assert r_channel.item[0] = reference[bucket] "fill returned stale data";
  if line[pointer].valid then
    evict(pointer);
  end;
  line[pointer].valid := true;
  line[pointer].dirty := false;
  line[pointer].tag := bucket;
  line[pointer].data := r_channel.item[0];
  pointer := (pointer + 1) % WAYS;
  filling[bucket] := false;
  pop_bucket(fill_order);
  pop_data(r_channel);
end;

ruleset w: way_t do
  rule "flush a line"
    line[w].valid & !writeback.valid
  ==>
  begin
    evict(w);
  end;
end;

-- The B-pending record is made in the same step as the hand-off, because
-- the AXI unit may return B before the cache sees anything else.
rule "hand the write-back to the AXI unit"
  writeback.valid & !axi_write.valid & awaiting_response.count < QUEUE_DEPTH
==>
begin
  push_bucket(awaiting_response, writeback.tag);
  axi_write.valid := true;
  axi_write.address_sent := false;
  axi_write.data_sent := false;
  axi_write.tag := writeback.tag;
  axi_write.data := writeback.data;
  writeback.valid := false;
  undefine writeback.tag;
  undefine writeback.data;
end;

rule "send AW"
  axi_write.valid & !axi_write.address_sent & aw_channel.count < QUEUE_DEPTH
==>
begin
  push_bucket(aw_channel, axi_write.tag);
  axi_write.address_sent := true;
  if axi_write.data_sent then
    clear_axi_write();
  end;
end;

rule "send W"
  axi_write.valid & !axi_write.data_sent & w_channel.count < QUEUE_DEPTH
==>
begin
  push_data(w_channel, axi_write.data);
  axi_write.data_sent := true;
  if axi_write.address_sent then
    clear_axi_write();
  end;
end;

rule "take B"
  b_channel > 0
==>
begin
  assert awaiting_response.count > 0 "B response with no write outstanding";
  pop_bucket(awaiting_response);
  b_channel := b_channel - 1;
end;

-- DRAM serves the read and write channels in any order

rule "DRAM serves AR"
  ar_channel.count > 0 & r_channel.count < QUEUE_DEPTH
==>
begin
  push_data(r_channel, dram[ar_channel.item[0]]);
  pop_bucket(ar_channel);
end;

rule "DRAM serves AW and W"
  aw_channel.count > 0 & w_channel.count > 0 & b_channel < QUEUE_DEPTH
==>
begin
  dram[aw_channel.item[0]] := w_channel.item[0];
  pop_bucket(aw_channel);
  pop_data(w_channel);
  b_channel := b_channel + 1;
end;

startstate
begin
  for w: way_t do
    line[w].valid := false;
    line[w].dirty := false;
    undefine line[w].tag;
    undefine line[w].data;
  end;
  pointer := 0;
  for b: bucket_t do
    filling[b] := false;
    dram[b] := 0;
    reference[b] := 0;
  end;
  fill_order.count := 0;
  undefine fill_order.item;
  awaiting_response.count := 0;
  undefine awaiting_response.item;
  ar_channel.count := 0;
  undefine ar_channel.item;
  r_channel.count := 0;
  undefine r_channel.item;
  aw_channel.count := 0;
  undefine aw_channel.item;
  w_channel.count := 0;
  undefine w_channel.item;
  b_channel := 0;
  writeback.valid := false;
  undefine writeback.tag;
  undefine writeback.data;
  clear_axi_write();
end;

-- ownership

invariant "one line per bucket"
  forall v: way_t do forall w: way_t do
    (v != w & line[v].valid & line[w].valid) -> line[v].tag != line[w].tag
  endforall endforall;

invariant "no line while its fill is outstanding"
  forall b: bucket_t do filling[b] -> !cached(b) endforall;

invariant "a fill never overtakes a write-back of its bucket"
  forall b: bucket_t do filling[b] -> !writeback_pending(b) endforall;

-- data

invariant "a cached line holds the newest data"
  forall w: way_t do line[w].valid -> line[w].data = reference[line[w].tag] endforall;

invariant "the write-back buffer holds the newest data"
  writeback.valid -> writeback.data = reference[writeback.tag];

invariant "DRAM holds the newest data of every bucket at rest"
  forall b: bucket_t do
    (!cached(b) & !writeback_pending(b)) -> dram[b] = reference[b]
  endforall;

-- deadlock

liveness "every fill and write-back completes"
  fill_order.count = 0 & !writeback.valid & !axi_write.valid
  & awaiting_response.count = 0
  & b_channel = 0 & ar_channel.count = 0 & r_channel.count = 0;
