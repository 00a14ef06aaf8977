-- Bucket cache pipeline, one set

const
  BUCKETS: 3;
  WAYS: 2;
  SLOTS: 2;
  MISS_ENTRIES: 2;
  WRITE_ENTRIES: 3;
  FILL_SLOTS: 2;
  QUEUE_DEPTH: 1;
  VERSIONS: 4;
  ANCHORS: 7;

type
  bucket_t: scalarset(BUCKETS);
  way_t: 0 .. WAYS - 1;
  way_count_t: 0 .. WAYS;
  slot_t: 0 .. SLOTS - 1;
  value_t: 0 .. VERSIONS - 1;
  entry_t: 0 .. MISS_ENTRIES - 1;
  entry_count_t: 0 .. MISS_ENTRIES;
  write_t: 0 .. WRITE_ENTRIES - 1;
  fill_slot_t: 0 .. FILL_SLOTS - 1;
  credit_t: 0 .. WRITE_ENTRIES;
  queue_slot_t: 0 .. QUEUE_DEPTH - 1;
  queue_count_t: 0 .. QUEUE_DEPTH;
  tally_t: 0 .. 7;
  anchor_count_t: 0 .. ANCHORS;

  data_t: array [slot_t] of value_t;
  mask_t: array [slot_t] of boolean;

  way_state_t: record
    valid: boolean;
    dirty: boolean;
    tag: bucket_t;
  end;

  row_t: record
    way: array [way_t] of way_state_t;
    pointer: way_t;
  end;

  kind_t: enum { ANCHOR, REPLAY, INSTALL, FLUSH };

  operation_t: record
    valid: boolean;
    kind: kind_t;
    bucket: bucket_t;
    way: way_t;
    entry: entry_t;
    fill_slot: fill_slot_t;
    read: boolean;
    row: row_t;
    data: array [way_t] of data_t;
    forward_row_valid: boolean;
    forward_row: row_t;
    forward_data_valid: boolean;
    forward_way: way_t;
    forward_data: data_t;
    waiting_bucket: boolean;
    tail: entry_t;
  end;

  write_entry_t: record
    valid: boolean;
    way: way_t;
    data: data_t;
    mask: mask_t;
    row: row_t;
    row_write: boolean;
  end;

  miss_entry_t: record
    valid: boolean;
    bucket: bucket_t;
    head: boolean;
    fill_issued: boolean;
    installed: boolean;
    issued: boolean;
    pred_valid: boolean;
    pred: entry_t;
    tail: boolean;
    way: way_t;
  end;

  queued_t: record
    valid: boolean;
    bucket: bucket_t;
    waiting_bucket: boolean;
    tail: entry_t;
    way_known: boolean;
    way: way_t;
  end;

  order_t: record
    count: entry_count_t;
    item: array [entry_t] of entry_t;
  end;

  added_t: record
    valid: boolean;
    bucket: bucket_t;
    entry: entry_t;
  end;

  fill_data_t: record
    valid: boolean;
    started: boolean;
    entry: entry_t;
    data: data_t;
  end;

  buffer_t: record
    valid: boolean;
    bucket: bucket_t;
    data: data_t;
  end;

  dram_write_t: record
    valid: boolean;
    applied: boolean;
    bucket: bucket_t;
    data: data_t;
  end;

var
  sram_row: row_t;
  sram_data: array [way_t] of data_t;
  stage_a: operation_t;
  stage_b: operation_t;
  update: write_entry_t;
  update_credit_returned: boolean;
  queue_a: queued_t;
  queue_b: queued_t;
  install_blocked: boolean;
  write_buffer: array [write_t] of write_entry_t;
  credits: credit_t;
  miss: array [entry_t] of miss_entry_t;
  added: added_t;
  fill_order_count: entry_count_t;
  fill_order: array [entry_t] of entry_t;
  fill_data: array [fill_slot_t] of fill_data_t;
  writeback: buffer_t;
  awaiting_response: buffer_t;
  ar_count: queue_count_t;
  ar_queue: array [queue_slot_t] of bucket_t;
  r_count: queue_count_t;
  r_queue: array [queue_slot_t] of data_t;
  dram_write: dram_write_t;
  dram: array [bucket_t] of data_t;
  flushing: boolean;
  flush_next: way_count_t;
  anchors_left: anchor_count_t;
  reference: array [bucket_t] of value_t;
  reference_order: array [bucket_t] of order_t;

-- bucket contents: slot v mod 2 holds version v, the other slot v - 1,
-- versions counted modulo VERSIONS, which must be even

function expected(version: value_t): data_t;
var result: data_t;
begin
  result[version % 2] := version;
  result[1 - version % 2] := (version + VERSIONS - 1) % VERSIONS;
  return result;
end;

function newest_slot(data: data_t): slot_t;
begin
  if data[1] = (data[0] + 1) % VERSIONS then
    return 1;
  end;
  return 0;
end;

-- record helpers

procedure clear_operation(var operation: operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure clear_write(var entry: write_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_miss(var entry: miss_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_buffer(var buffer: buffer_t);
begin
  undefine buffer;
  buffer.valid := false;
end;

function no_mask(): mask_t;
var mask: mask_t;
begin
  for s: slot_t do
    mask[s] := false;
  end;
  return mask;
end;

function all_mask(): mask_t;
var mask: mask_t;
begin
  for s: slot_t do
    mask[s] := true;
  end;
  return mask;
end;

function mask_empty(mask: mask_t): boolean;
begin
  return forall s: slot_t do !mask[s] endforall;
end;

function write_pending(entry: write_entry_t): boolean;
begin
  return entry.row_write | !mask_empty(entry.mask);
end;

-- newest tag row and bucket data, as forwarding would find them

function newest_row(): row_t;
begin
  if update.valid then
    return update.row;
  end;
  for i: write_t do
    if write_buffer[i].valid then
      return write_buffer[i].row;
    end;
  end;
  return sram_row;
end;

function way_of(row: row_t; bucket: bucket_t): way_count_t;
begin
  for w: way_t do
    if row.way[w].valid & row.way[w].tag = bucket then
      return w;
    end;
  end;
  return WAYS;
end;

function newest_data(way: way_t): data_t;
begin
  if update.valid & update.way = way then
    return update.data;
  end;
  for i: write_t do
    if write_buffer[i].valid & write_buffer[i].way = way then
      return write_buffer[i].data;
    end;
  end;
  return sram_data[way];
end;

function current_value(bucket: bucket_t): data_t;
var row: row_t;
var way: way_count_t;
begin
  row := newest_row();
  way := way_of(row, bucket);
  if way < WAYS then
    return newest_data(way);
  end;
  if writeback.valid & writeback.bucket = bucket then
    return writeback.data;
  end;
  if dram_write.valid & !dram_write.applied & dram_write.bucket = bucket then
    return dram_write.data;
  end;
  return dram[bucket];
end;

function writeback_pending(bucket: bucket_t): boolean;
begin
  return (writeback.valid & writeback.bucket = bucket)
       | (awaiting_response.valid & awaiting_response.bucket = bucket);
end;

function pushes_writeback(operation: operation_t): boolean;
begin
  return operation.valid & (operation.kind = INSTALL | operation.kind = FLUSH);
end;

function replay_ready(entry: entry_t): boolean;
begin
  return miss[entry].valid & miss[entry].installed & !miss[entry].issued
       & !miss[entry].pred_valid;
end;

function set_has_replays(): boolean;
begin
  return exists e: entry_t do miss[e].valid & miss[e].installed endexists;
end;

function way_has_replays(way: way_t): boolean;
begin
  return exists e: entry_t do miss[e].valid & miss[e].installed & miss[e].way = way endexists;
end;

function retiring(entry: entry_t): boolean;
begin
  return stage_b.valid & stage_b.kind = REPLAY & stage_b.entry = entry;
end;

function pushes_in_flight(): tally_t;
var count: tally_t;
begin
  count := 0;
  if pushes_writeback(stage_a) then count := count + 1; end;
  if pushes_writeback(stage_b) then count := count + 1; end;
  return count;
end;

function writeback_room(): boolean;
begin
  return !writeback.valid & pushes_in_flight() = 0;
end;

function install_slot(): fill_slot_t;
begin
  for s: fill_slot_t do
    if fill_data[s].valid & !fill_data[s].started then
      return s;
    end;
  end;
  return 0;
end;

function coalesce_target(way: way_t): write_t;
begin
  for i: write_t do
    if write_buffer[i].valid & write_buffer[i].way = way then
      return i;
    end;
  end;
  return 0;
end;

function coalesces(): boolean;
begin
  return update.valid
       & exists i: write_t do write_buffer[i].valid & write_buffer[i].way = update.way endexists;
end;

function holders(): tally_t;
var count: tally_t;
begin
  count := 0;
  if stage_a.valid then count := count + 1; end;
  if stage_b.valid then count := count + 1; end;
  if update.valid & !update_credit_returned then count := count + 1; end;
  return count;
end;

function buffer_entries(): tally_t;
var count: tally_t;
begin
  count := 0;
  for i: write_t do
    if write_buffer[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- One clock edge, with the inputs sampled at that edge as arguments

procedure clock(anchor_wanted: boolean; anchor: bucket_t; displace: boolean;
                take_fill: boolean; take_b: boolean);
var inject: operation_t;
var maintenance: boolean;
var credit_ok: boolean;
var replay_entry: entry_count_t;
var skip_way: way_count_t;
var forward_row: row_t;
var next_b: operation_t;
var target: way_count_t;
var row: row_t;
var way: way_count_t;
var seen: data_t;
var updated: data_t;
var slot: slot_t;
var result: write_entry_t;
var return_credit: boolean;
var added_next: added_t;
var waiting_bucket: boolean;
var tail: entry_t;
var free_entry: entry_count_t;
var freed: tally_t;
var drain_index: write_t;
var drain_found: boolean;
var coalesced: boolean;
var pushed: boolean;
var push_bucket: bucket_t;
var push_data: data_t;
var fill_entry: entry_t;
var requested: boolean;
var spare_credit: boolean;
var queued: boolean;
var compare_wanted: boolean;
var slot_index: fill_slot_t;
var next_queue_b: queued_t;
var miss_before: array [entry_t] of miss_entry_t;
var replays_before: boolean;
var early_credit: boolean;
var install_way: way_t;
var installed_bucket: boolean;
var free_found: boolean;
var held_now: boolean;
begin
  held_now := false;
  -- choose the operation that enters at this edge
  clear_operation(inject);
  credit_ok := credits > 0 | coalesces();
  spare_credit := credits > 1 | (credits = 1 & coalesces());
  replays_before := set_has_replays();
  replay_entry := MISS_ENTRIES;
  for e: entry_t do
    if replay_entry = MISS_ENTRIES & replay_ready(e) then
      replay_entry := e;
    end;
  end;

  -- an anchor behind a live miss entry of its bucket rides the side lane
  queued := anchor_wanted
          & exists e: entry_t do miss[e].valid & miss[e].bucket = anchor & !retiring(e) endexists;
  compare_wanted := anchor_wanted & !queued;

  maintenance := false;
  slot_index := install_slot();
  if spare_credit & fill_data[slot_index].valid & !fill_data[slot_index].started
     & !install_blocked & writeback_room() then
    maintenance := true;
    inject.kind := INSTALL;
    inject.bucket := miss[fill_data[slot_index].entry].bucket;
    inject.entry := fill_data[slot_index].entry;
    inject.fill_slot := slot_index;
  elsif spare_credit & replay_entry < MISS_ENTRIES then
    maintenance := true;
    inject.kind := REPLAY;
    inject.bucket := miss[replay_entry].bucket;
    inject.entry := replay_entry;
  elsif spare_credit & flushing & flush_next < WAYS & writeback_room() then
    maintenance := true;
    inject.kind := FLUSH;
    inject.way := flush_next;
  end;
  if compare_wanted & credit_ok & !(maintenance & displace) then
    clear_operation(inject);
    inject.kind := ANCHOR;
    inject.bucket := anchor;
    inject.valid := true;
  elsif maintenance & (displace | !compare_wanted) then
    inject.valid := true;
    if inject.kind = INSTALL then
      fill_data[inject.fill_slot].started := true;
    end;
  else
    clear_operation(inject);
  end;

  -- an anchor or replay skips its read when its whole bucket is forwarded
  if inject.valid then
    inject.read := true;
    if inject.kind = ANCHOR | inject.kind = REPLAY then
      forward_row := newest_row();
      skip_way := way_of(forward_row, inject.bucket);
      if (update.valid | buffer_entries() > 0) & skip_way < WAYS then
        if (update.valid & update.way = skip_way)
           | exists i: write_t do write_buffer[i].valid & write_buffer[i].way = skip_way endexists then
          inject.read := false;
        end;
      end;
    end;
    if inject.read then
      inject.row := sram_row;
      inject.data := sram_data;
    end;
    inject.forward_row_valid := false;
    inject.forward_data_valid := false;
    inject.waiting_bucket := false;
  end;

  -- stage A to stage B: take the forwarded bucket and search the miss table
  next_b := stage_a;
  if stage_a.valid then
    next_b.forward_row_valid := update.valid | buffer_entries() > 0;
    if next_b.forward_row_valid then
      next_b.forward_row := newest_row();
      target := WAYS;
      if stage_a.kind = ANCHOR | stage_a.kind = REPLAY then
        target := way_of(next_b.forward_row, stage_a.bucket);
      elsif stage_a.kind = INSTALL then
        target := next_b.forward_row.pointer;
      else
        target := stage_a.way;
      end;
      if target < WAYS then
        if (update.valid & update.way = target)
           | exists i: write_t do write_buffer[i].valid & write_buffer[i].way = target endexists then
          next_b.forward_data_valid := true;
          next_b.forward_way := target;
          next_b.forward_data := newest_data(target);
        end;
      end;
    end;
    if stage_a.kind = ANCHOR then
      for e: entry_t do
        if miss[e].valid & miss[e].bucket = stage_a.bucket
           & !(stage_b.valid & stage_b.kind = REPLAY & stage_b.entry = e) then
          next_b.waiting_bucket := true;
          if miss[e].tail then
            next_b.tail := e;
          end;
        end;
      end;
    end;
  end;

  -- side lane: search the miss table for the queued anchor; an entry
  -- retiring at this edge gives the way but is not followed
  undefine next_queue_b;
  next_queue_b.valid := false;
  if queue_a.valid then
    next_queue_b.valid := true;
    next_queue_b.bucket := queue_a.bucket;
    next_queue_b.waiting_bucket := false;
    next_queue_b.way_known := false;
    for e: entry_t do
      if miss[e].valid & miss[e].bucket = queue_a.bucket then
        if !retiring(e) then
          next_queue_b.waiting_bucket := true;
          if miss[e].tail then
            next_queue_b.tail := e;
          end;
        end;
        if miss[e].installed then
          next_queue_b.way_known := true;
          next_queue_b.way := miss[e].way;
        end;
      end;
    end;
  end;

  -- compare stage
  miss_before := miss;
  early_credit := false;
  installed_bucket := false;
  clear_write(result);
  return_credit := false;
  undefine added_next;
  added_next.valid := false;
  pushed := false;
  if stage_b.valid then
    if update.valid then
      row := update.row;
    elsif stage_b.forward_row_valid then
      row := stage_b.forward_row;
    else
      assert stage_b.read "tag row neither read nor forwarded";
      row := stage_b.row;
    end;

    if stage_b.kind = ANCHOR | stage_b.kind = REPLAY then
      way := way_of(row, stage_b.bucket);
    elsif stage_b.kind = INSTALL then
      way := row.pointer;
    else
      way := stage_b.way;
    end;

    if way < WAYS then
      if update.valid & update.way = way then
        seen := update.data;
      elsif stage_b.forward_data_valid & stage_b.forward_way = way then
        seen := stage_b.forward_data;
      elsif row.way[way].valid then
        assert stage_b.read "bucket neither read nor forwarded";
        seen := stage_b.data[way];
      end;
    end;

    waiting_bucket := false;
    if stage_b.kind = ANCHOR then
      waiting_bucket := stage_b.waiting_bucket;
      if waiting_bucket then
        tail := stage_b.tail;
      end;
      if added.valid & added.bucket = stage_b.bucket then
        waiting_bucket := true;
        tail := added.entry;
      end;
    end;

    if stage_b.kind = ANCHOR & (waiting_bucket | way = WAYS) then
      -- miss, or behind earlier anchors of a bucket: take a miss entry
      return_credit := true;
      free_entry := MISS_ENTRIES;
      for e: entry_t do
        if free_entry = MISS_ENTRIES & !miss[e].valid then
          free_entry := e;
        end;
      end;
      if free_entry < MISS_ENTRIES then
        miss[free_entry].valid := true;
        miss[free_entry].bucket := stage_b.bucket;
        miss[free_entry].issued := false;
        miss[free_entry].tail := true;
        if waiting_bucket then
          assert miss[tail].valid & miss[tail].tail "waiting anchor behind a stale tail";
          miss[free_entry].head := false;
          miss[free_entry].installed := miss[tail].installed;
          if miss[tail].installed then
            miss[free_entry].way := miss[tail].way;
          end;
          miss[free_entry].pred_valid := !(miss[tail].issued
                                          | (inject.valid & inject.kind = REPLAY & inject.entry = tail));
          miss[free_entry].pred := tail;
          miss[tail].tail := false;
        else
          miss[free_entry].head := true;
          miss[free_entry].fill_issued := false;
          miss[free_entry].installed := false;
          miss[free_entry].pred_valid := false;
        end;
        assert reference_order[stage_b.bucket].count < MISS_ENTRIES "order list overflow";
        reference_order[stage_b.bucket].item[reference_order[stage_b.bucket].count] := free_entry;
        reference_order[stage_b.bucket].count := reference_order[stage_b.bucket].count + 1;
        added_next.valid := true;
        added_next.bucket := stage_b.bucket;
        added_next.entry := free_entry;
      end;

    elsif stage_b.kind = ANCHOR | stage_b.kind = REPLAY then
      -- hit or replay: insert into the oldest slot
      assert way < WAYS "replay found its bucket gone";
      if stage_b.kind = ANCHOR then
        assert reference_order[stage_b.bucket].count = 0 "hit overtook a waiting anchor";
      else
        assert reference_order[stage_b.bucket].count > 0
             & reference_order[stage_b.bucket].item[0] = stage_b.entry "replay out of order";
        for i: entry_t do
          if i + 1 < reference_order[stage_b.bucket].count then
            reference_order[stage_b.bucket].item[i] := reference_order[stage_b.bucket].item[i + 1];
          end;
        end;
        reference_order[stage_b.bucket].count := reference_order[stage_b.bucket].count - 1;
        undefine reference_order[stage_b.bucket].item[reference_order[stage_b.bucket].count];
        assert !exists e: entry_t do miss[e].valid & miss[e].pred_valid & miss[e].pred = stage_b.entry endexists
             "entry retired with a successor still linked";
        clear_miss(miss[stage_b.entry]);
      end;
      assert seen = expected(reference[stage_b.bucket]) "lookup saw stale bucket data";
      reference[stage_b.bucket] := (reference[stage_b.bucket] + 1) % VERSIONS;
      slot := 1 - newest_slot(seen);
      updated := seen;
      updated[slot] := (seen[newest_slot(seen)] + 1) % VERSIONS;
      result.valid := true;
      result.way := way;
      result.data := updated;
      result.mask := no_mask();
      result.mask[slot] := true;
      result.row := row;
      result.row.way[way].dirty := true;
      result.row_write := !row.way[way].dirty;

    elsif stage_b.kind = INSTALL
          & (way_has_replays(way) | (queue_b.valid & queue_b.way_known & queue_b.way = way)) then
      -- victim way still has anchors to replay, or one taking its entry now: hold the install
      return_credit := true;
      held_now := true;
      fill_data[stage_b.fill_slot].started := false;

    elsif stage_b.kind = INSTALL then
      assert way_of(row, stage_b.bucket) = WAYS "install of a bucket already cached";
      assert fill_data[stage_b.fill_slot].valid & fill_data[stage_b.fill_slot].entry = stage_b.entry
           "install without its fill data";
      assert fill_data[stage_b.fill_slot].data = expected(reference[stage_b.bucket]) "fill returned stale data";
      installed_bucket := true;
      install_way := way;
      if row.way[way].valid & row.way[way].dirty then
        pushed := true;
        push_bucket := row.way[way].tag;
        push_data := seen;
      end;
      result.valid := true;
      result.way := way;
      result.data := fill_data[stage_b.fill_slot].data;
      result.mask := all_mask();
      result.row := row;
      result.row.way[way].valid := true;
      result.row.way[way].dirty := false;
      result.row.way[way].tag := stage_b.bucket;
      result.row.pointer := (row.pointer + 1) % WAYS;
      result.row_write := true;
      for e: entry_t do
        if miss[e].valid & miss[e].bucket = stage_b.bucket then
          miss[e].installed := true;
          miss[e].way := way;
        end;
      end;
      undefine fill_data[stage_b.fill_slot];
      fill_data[stage_b.fill_slot].valid := false;

    else
      -- flush: write back a dirty way and invalidate it
      if row.way[way].valid then
        if row.way[way].dirty then
          pushed := true;
          push_bucket := row.way[way].tag;
          push_data := seen;
        end;
        result.valid := true;
        result.way := way;
        result.data := seen;
        result.mask := no_mask();
        result.row := row;
        result.row.way[way].valid := false;
        result.row.way[way].dirty := false;
        undefine result.row.way[way].tag;
        result.row_write := true;
      else
        return_credit := true;
      end;
    end;
  end;

  -- an update that will merge into a live entry of its way returns its credit now
  if result.valid then
    early_credit := (update.valid & update.way = result.way)
                  | exists i: write_t do write_buffer[i].valid & write_buffer[i].way = result.way endexists;
  end;

  -- side lane: the queued anchor takes a miss entry
  if queue_b.valid then
    waiting_bucket := queue_b.waiting_bucket;
    if waiting_bucket then
      tail := queue_b.tail;
    end;
    if added.valid & added.bucket = queue_b.bucket then
      waiting_bucket := true;
      tail := added.entry;
    end;
    free_found := false;
    for e: entry_t do
      if !free_found & !miss_before[e].valid then
        free_found := true;
        free_entry := e;
      end;
    end;
    if free_found then
      miss[free_entry].valid := true;
      miss[free_entry].bucket := queue_b.bucket;
      miss[free_entry].issued := false;
      miss[free_entry].tail := true;
      miss[free_entry].head := false;
      if waiting_bucket then
        assert miss_before[tail].valid & miss_before[tail].tail "queued anchor behind a stale tail";
        miss[free_entry].installed := miss_before[tail].installed
                                    | (installed_bucket & stage_b.bucket = queue_b.bucket);
        if miss_before[tail].installed then
          miss[free_entry].way := miss_before[tail].way;
        elsif installed_bucket & stage_b.bucket = queue_b.bucket then
          miss[free_entry].way := install_way;
        end;
        miss[free_entry].pred_valid := !(miss_before[tail].issued
                                        | (inject.valid & inject.kind = REPLAY & inject.entry = tail));
        miss[free_entry].pred := tail;
        if miss[tail].valid then
          miss[tail].tail := false;
        end;
      else
        -- every entry of the bucket retired on the way: replay on its own
        assert queue_b.way_known "queued anchor with neither a tail nor a way";
        miss[free_entry].installed := true;
        miss[free_entry].way := queue_b.way;
        miss[free_entry].pred_valid := false;
      end;
      assert reference_order[queue_b.bucket].count < MISS_ENTRIES "order list overflow";
      reference_order[queue_b.bucket].item[reference_order[queue_b.bucket].count] := free_entry;
      reference_order[queue_b.bucket].count := reference_order[queue_b.bucket].count + 1;
      added_next.valid := true;
      added_next.bucket := queue_b.bucket;
      added_next.entry := free_entry;
    end;
  end;

  if pushed then
    assert !writeback.valid "write-back buffer overflow";
    assert push_data = expected(reference[push_bucket]) "victim written back stale";
  end;

  -- drain one write-buffer entry when the SRAM port is free
  drain_found := false;
  if !(inject.valid & inject.read) then
    for i: write_t do
      if !drain_found & write_buffer[i].valid & write_pending(write_buffer[i]) then
        drain_found := true;
        drain_index := i;
      end;
    end;
  end;
  if drain_found then
    for s: slot_t do
      if write_buffer[drain_index].mask[s] then
        sram_data[write_buffer[drain_index].way][s] := write_buffer[drain_index].data[s];
      end;
    end;
    if write_buffer[drain_index].row_write then
      sram_row := write_buffer[drain_index].row;
    end;
  end;

  -- free clean entries, or the one draining now, that no operation entering
  -- or in stage A or B can still need
  freed := 0;
  for i: write_t do
    if write_buffer[i].valid
       & (!write_pending(write_buffer[i]) | (drain_found & drain_index = i))
       & !stage_a.valid & !stage_b.valid & !inject.valid
       & !(update.valid & update.way = write_buffer[i].way) then
      clear_write(write_buffer[i]);
      freed := freed + 1;
    end;
  end;
  if drain_found then
    if write_buffer[drain_index].valid then
      write_buffer[drain_index].mask := no_mask();
      write_buffer[drain_index].row_write := false;
    end;
  end;

  -- merge the update register into the write buffer
  coalesced := false;
  if update.valid then
    if exists i: write_t do write_buffer[i].valid & write_buffer[i].way = update.way endexists then
      coalesced := true;
      for i: write_t do
        if write_buffer[i].valid & write_buffer[i].way = update.way then
          write_buffer[i].data := update.data;
          for s: slot_t do
            write_buffer[i].mask[s] := write_buffer[i].mask[s] | update.mask[s];
          end;
          write_buffer[i].row_write := write_buffer[i].row_write | update.row_write;
        end;
      end;
    else
      assert exists i: write_t do !write_buffer[i].valid endexists "write buffer overflow";
      for i: write_t do
        if !coalesced & !write_buffer[i].valid then
          write_buffer[i] := update;
          coalesced := true;
        end;
      end;
      coalesced := false;
    end;
    for i: write_t do
      if write_buffer[i].valid then
        write_buffer[i].row := update.row;
      end;
    end;
  end;

  -- credits
  if inject.valid then
    assert credit_ok "operation entered without a credit";
  end;
  if update_credit_returned then
    assert coalesced "update returned its credit early but did not coalesce";
  end;
  credits := credits + freed
           + ((return_credit | early_credit) ? 1 : 0)
           + ((coalesced & !update_credit_returned) ? 1 : 0)
           - (inject.valid ? 1 : 0);

  -- registers of the pipeline
  update := result;
  update_credit_returned := early_credit;
  added := added_next;
  stage_b := next_b;
  stage_a := inject;
  queue_b := next_queue_b;
  undefine queue_a;
  queue_a.valid := false;
  if queued then
    queue_a.valid := true;
    queue_a.bucket := anchor;
  end;
  if held_now then
    install_blocked := true;
  elsif !replays_before then
    install_blocked := false;
  end;
  if inject.valid & inject.kind = REPLAY then
    miss[inject.entry].issued := true;
    for e: entry_t do
      if miss[e].valid & miss[e].pred_valid & miss[e].pred = inject.entry then
        miss[e].pred_valid := false;
      end;
    end;
  end;
  if inject.valid & inject.kind = FLUSH then
    flush_next := flush_next + 1;
  end;

  -- write-back buffer and the B list
  if take_b then
    assert awaiting_response.valid "B response with no write outstanding";
    clear_buffer(awaiting_response);
    undefine dram_write;
    dram_write.valid := false;
    dram_write.applied := false;
  end;
  if writeback.valid & !awaiting_response.valid & !dram_write.valid then
    awaiting_response := writeback;
    dram_write.valid := true;
    dram_write.applied := false;
    dram_write.bucket := writeback.bucket;
    dram_write.data := writeback.data;
    clear_buffer(writeback);
  end;
  if pushed then
    writeback.valid := true;
    writeback.bucket := push_bucket;
    writeback.data := push_data;
  end;

  -- fill requests and fill data
  if take_fill then
    assert fill_order_count > 0 "fill data with no fill outstanding";
    fill_entry := fill_order[0];
    assert miss[fill_entry].valid & miss[fill_entry].head & miss[fill_entry].fill_issued
         "fill data for an entry that is not filling";
    slot_index := 0;
    if fill_data[0].valid then
      slot_index := 1;
    end;
    assert !fill_data[slot_index].valid "fill data with both slots full";
    fill_data[slot_index].valid := true;
    fill_data[slot_index].started := false;
    fill_data[slot_index].entry := fill_entry;
    fill_data[slot_index].data := r_queue[0];
    for i: queue_slot_t do
      if i + 1 < r_count then
        r_queue[i] := r_queue[i + 1];
      end;
    end;
    r_count := r_count - 1;
    undefine r_queue[r_count];
    for i: entry_t do
      if i + 1 < fill_order_count then
        fill_order[i] := fill_order[i + 1];
      end;
    end;
    fill_order_count := fill_order_count - 1;
    undefine fill_order[fill_order_count];
  end;
  requested := false;
  for e: entry_t do
    if !requested & ar_count < QUEUE_DEPTH & miss[e].valid & miss[e].head & !miss[e].fill_issued
       & !writeback_pending(miss[e].bucket) then
      requested := true;
      assert fill_order_count < MISS_ENTRIES "fill order overflow";
      miss[e].fill_issued := true;
      ar_queue[ar_count] := miss[e].bucket;
      ar_count := ar_count + 1;
      fill_order[fill_order_count] := e;
      fill_order_count := fill_order_count + 1;
    end;
  end;

  -- end of a flush
  if flushing & flush_next = WAYS & !stage_a.valid & !stage_b.valid & !update.valid
     & buffer_entries() = 0 & !writeback.valid & !awaiting_response.valid then
    flushing := false;
    for w: way_t do
      assert !sram_row.way[w].valid "line left valid after a flush";
    end;
    for b: bucket_t do
      assert dram[b] = expected(reference[b]) "DRAM differs after a flush";
    end;
  end;
end;

ruleset anchor: bucket_t; displace: boolean; take_fill: boolean; take_b: boolean do
  rule "clock edge with an anchor"
    !flushing & anchors_left > 0
    & (take_fill -> (r_count > 0 & exists s: fill_slot_t do !fill_data[s].valid endexists))
    & (take_b -> (dram_write.valid & dram_write.applied))
  ==>
  begin
    anchors_left := anchors_left - 1;
    clock(true, anchor, displace, take_fill, take_b);
  end;
end;

ruleset take_fill: boolean; take_b: boolean do
  rule "clock edge without an anchor"
    (take_fill -> (r_count > 0 & exists s: fill_slot_t do !fill_data[s].valid endexists))
    & (take_b -> (dram_write.valid & dram_write.applied))
  ==>
  var none: bucket_t;
  begin
    undefine none;
    clock(false, none, false, take_fill, take_b);
  end;
end;

-- DRAM serves read and write channels independently

rule "DRAM serves a fill"
  ar_count > 0 & r_count < QUEUE_DEPTH
==>
begin
  r_queue[r_count] := dram[ar_queue[0]];
  r_count := r_count + 1;
  for i: queue_slot_t do
    if i + 1 < ar_count then
      ar_queue[i] := ar_queue[i + 1];
    end;
  end;
  ar_count := ar_count - 1;
  undefine ar_queue[ar_count];
end;

rule "DRAM applies a write-back"
  dram_write.valid & !dram_write.applied
==>
begin
  dram[dram_write.bucket] := dram_write.data;
  dram_write.applied := true;
end;

rule "start a flush"
  !flushing & !stage_a.valid & !stage_b.valid
  & !exists e: entry_t do miss[e].valid endexists
  & !queue_a.valid & !queue_b.valid
  & forall s: fill_slot_t do !fill_data[s].valid endforall & fill_order_count = 0
==>
begin
  flushing := true;
  flush_next := 0;
end;

startstate
begin
  for w: way_t do
    sram_row.way[w].valid := false;
    sram_row.way[w].dirty := false;
    undefine sram_row.way[w].tag;
    undefine sram_data[w];
  end;
  sram_row.pointer := 0;
  clear_operation(stage_a);
  clear_operation(stage_b);
  clear_write(update);
  for i: write_t do
    clear_write(write_buffer[i]);
  end;
  credits := WRITE_ENTRIES;
  for e: entry_t do
    clear_miss(miss[e]);
  end;
  undefine added;
  added.valid := false;
  fill_order_count := 0;
  undefine fill_order;
  for s: fill_slot_t do
    undefine fill_data[s];
    fill_data[s].valid := false;
  end;
  update_credit_returned := false;
  undefine queue_a;
  queue_a.valid := false;
  undefine queue_b;
  queue_b.valid := false;
  install_blocked := false;
  clear_buffer(writeback);
  clear_buffer(awaiting_response);
  ar_count := 0;
  undefine ar_queue;
  r_count := 0;
  undefine r_queue;
  undefine dram_write;
  dram_write.valid := false;
  dram_write.applied := false;
  for b: bucket_t do
    dram[b] := expected(0);
    reference[b] := 0;
    reference_order[b].count := 0;
    undefine reference_order[b].item;
  end;
  flushing := false;
  flush_next := 0;
  anchors_left := ANCHORS;
end;

-- ownership

function one_line_per_bucket(): boolean;
var row: row_t;
begin
  row := newest_row();
  return forall v: way_t do forall w: way_t do
    (v != w & row.way[v].valid & row.way[w].valid) -> row.way[v].tag != row.way[w].tag
  endforall endforall;
end;

function one_fill_per_bucket(): boolean;
var row: row_t;
begin
  row := newest_row();
  return forall e: entry_t do
    (miss[e].valid & miss[e].head & !miss[e].installed)
      -> (way_of(row, miss[e].bucket) = WAYS
          & forall f: entry_t do
              (f != e & miss[f].valid & miss[f].head) -> miss[f].bucket != miss[e].bucket
            endforall)
  endforall;
end;

function reference_matches(): boolean;
var value: data_t;
begin
  for b: bucket_t do
    value := current_value(b);
    if value != expected(reference[b]) then
      return false;
    end;
  end;
  return true;
end;

invariant "one line per bucket"
  one_line_per_bucket();

invariant "one fill per bucket, never for a cached bucket"
  one_fill_per_bucket();

invariant "one write-buffer entry per way"
  forall i: write_t do forall j: write_t do
    (i != j & write_buffer[i].valid & write_buffer[j].valid)
      -> write_buffer[i].way != write_buffer[j].way
  endforall endforall;

invariant "credits match the write buffer"
  credits + buffer_entries() + holders() = WRITE_ENTRIES;

-- data

invariant "cache plus DRAM equals the reference"
  reference_matches();

-- deadlock

liveness "every miss retires"
  !flushing & fill_order_count = 0 & !queue_a.valid & !queue_b.valid
  & forall s: fill_slot_t do !fill_data[s].valid endforall
  & forall e: entry_t do !miss[e].valid endforall;
