ECO 1: MIN_LENGTH as a setting of the reference model (default 32), and its model tests
diff -ruN a/model/lmf_model.py b/model/lmf_model.py
--- a/model/lmf_model.py
+++ b/model/lmf_model.py
@@ -8,6 +8,7 @@
 HISTORY_BYTES = 64
 MIN_DISTANCE = 4096
 MIN_RECORD = 32
+MAX_RECORD = 64
 ENTRIES = 4
 ADDRESS_LIMIT = 1 << 40
 POSITION_MASK = ADDRESS_LIMIT - 1
@@ -62,6 +63,8 @@
     table_size: int = 10
     table_base: int = 0
     history_base: int = 0
+    # MIN_LENGTH register: least match length that gives a record, 32 to 64
+    min_length: int = MIN_RECORD
 
     def bucket_address(self, bucket):
         return self.table_base + 32 * bucket
@@ -202,6 +205,8 @@
     counts any other drop, only ANCHORS and the records that arrived can be
     compared with the model.
     """
+    if not MIN_RECORD <= config.min_length <= MAX_RECORD:
+        raise ValueError(f"minimum record length {config.min_length} is outside {MIN_RECORD} to {MAX_RECORD}")
     stream = bytes(stream)
     table = dict(table or {})
     buckets = {}
@@ -227,7 +232,7 @@
             anchor.lengths.append(length)
             if best is None or length > best[1]:
                 best = (source, length)
-        if best is not None and best[1] >= MIN_RECORD:
+        if best is not None and best[1] >= config.min_length:
             anchor.record = (anchor.start, best[0], best[1])
             records.append(anchor.record)
 
@@ -245,13 +250,18 @@
     parser.add_argument("--table-size", type=int, default=10)
     parser.add_argument("--table-base", type=lambda text: int(text, 0), default=0)
     parser.add_argument("--history-base", type=lambda text: int(text, 0), default=0)
+    parser.add_argument("--min-length", type=int, default=MIN_RECORD,
+                        help=f"least match length that gives a record, {MIN_RECORD} to {MAX_RECORD}")
     parser.add_argument("--anchors", action="store_true", help="list every anchor")
     arguments = parser.parse_args(argv)
 
     with open(arguments.stream, "rb") as handle:
         stream = handle.read()
     stream = stream[:len(stream) // 8 * 8]
-    config = Config(arguments.mask, arguments.table_size, arguments.table_base, arguments.history_base)
+    if not MIN_RECORD <= arguments.min_length <= MAX_RECORD:
+        parser.error(f"--min-length must be {MIN_RECORD} to {MAX_RECORD}")
+    config = Config(arguments.mask, arguments.table_size, arguments.table_base, arguments.history_base,
+                    arguments.min_length)
     result = run(stream, config)
 
     # Print anchors, records and counters
--- /dev/null
+++ b/tests/test_min_length.py
@@ -0,0 +1,116 @@
+"""Reference model tests for the MIN_LENGTH setting of ECO 1 (run in the copy that make eco-copy builds)"""
+
+import importlib.util
+import random
+import sys
+from pathlib import Path
+
+import pytest
+
+ROOT = Path(__file__).resolve().parents[1]
+CASES = ROOT / "tests" / "cases"
+sys.path.insert(0, str(ROOT / "model"))
+
+import lmf_model as model  # noqa: E402
+
+
+def stream_with_copies(seed):
+    """Random stream with runs copied from more than 4 KB back, so that records of many lengths appear."""
+    generator = random.Random(seed)
+    data = bytearray(generator.getrandbits(8) for _ in range(24000))
+    position = 4200
+    while position < len(data) - 100:
+        length = generator.randrange(20, 90)
+        source = generator.randrange(0, position - model.MIN_DISTANCE)
+        data[position:position + length] = data[source:source + length]
+        position += length + generator.randrange(8, 200)
+    return bytes(data)
+
+
+def test_default_is_release_1_2():
+    assert model.Config().min_length == model.MIN_RECORD == 32
+    stream = stream_with_copies(1)
+    config = model.Config(mask=0x00F)
+    explicit = model.Config(mask=0x00F, min_length=32)
+    assert model.run(stream, config).records == model.run(stream, explicit).records
+
+
+def test_records_are_those_at_or_above_the_setting():
+    stream = stream_with_copies(2)
+    base = model.run(stream, model.Config(mask=0x00F))
+    lengths = {length for _, _, length in base.records}
+    assert len(lengths) > 10 and min(lengths) == 32 and 64 in lengths
+    for min_length in (32, 33, 40, 47, 48, 49, 63, 64):
+        result = model.run(stream, model.Config(mask=0x00F, min_length=min_length))
+        assert result.records == [record for record in base.records if record[2] >= min_length]
+        # Records do not change the table, the anchors or the fetches
+        assert result.table == base.table
+        assert result.fetches == base.fetches
+        assert len(result.anchors) == len(base.anchors)
+
+
+def test_record_is_the_best_candidate_then_the_setting():
+    """The best candidate is chosen first and only then held to the setting, so a shorter earlier candidate
+    never stands in for a longer one."""
+    stream = stream_with_copies(3)
+    for min_length in (32, 48, 64):
+        result = model.run(stream, model.Config(mask=0x00F, min_length=min_length))
+        records = {record[0]: record for record in result.records}
+        for anchor in result.anchors:
+            lengths = [length for length in anchor.lengths if length is not None]
+            best = max(lengths, default=None)
+            if best is not None and best >= min_length:
+                index = anchor.lengths.index(best)
+                assert records[anchor.start] == (anchor.start, anchor.candidates[index], best)
+            else:
+                assert anchor.start not in records
+
+
+@pytest.mark.parametrize("value", [0, 31, 65, 127, 160])
+def test_values_outside_32_to_64_are_refused(value):
+    with pytest.raises(ValueError):
+        model.run(bytes(64), model.Config(min_length=value))
+
+
+def test_command_line_option(tmp_path, capsys):
+    path = tmp_path / "stream.bin"
+    path.write_bytes(stream_with_copies(4))
+    model.main([str(path), "--mask", "0x00F"])
+    default = capsys.readouterr().out
+    model.main([str(path), "--mask", "0x00F", "--min-length", "32"])
+    assert capsys.readouterr().out == default
+    model.main([str(path), "--mask", "0x00F", "--min-length", "64"])
+    lines = capsys.readouterr().out.splitlines()
+    assert all(" length 64 " in line for line in lines if line.startswith("record "))
+    with pytest.raises(SystemExit):
+        model.main([str(path), "--min-length", "65"])
+
+
+def test_min_length_cases_match_their_generator(tmp_path):
+    spec = importlib.util.spec_from_file_location("min_length", CASES / "min_length.py")
+    generator = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(generator)
+    generator.main([str(tmp_path)])
+    written = sorted(path.name for path in tmp_path.glob("*.hex"))
+    assert written == sorted(path.name for path in CASES.glob("min_length_*.hex"))
+    assert len(written) == 18
+    for name in written:
+        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name
+        assert (CASES / name).read_text().startswith(generator.HEADER + "\n"), name
+
+
+def test_min_length_cases_differ_only_in_records():
+    def words(name):
+        lines = (CASES / f"{name}.cfg.hex").read_text().splitlines()[1:]
+        return [int(line, 16) for line in lines]
+
+    runs = {name: words(name) for name in ("min_length_32", "min_length_48", "min_length_64")}
+    for name, min_length in (("min_length_32", 32), ("min_length_48", 48), ("min_length_64", 64)):
+        assert runs[name][17] == min_length
+        records = [model.unpack_record(int(line, 16))
+                   for line in (CASES / f"{name}.rec.hex").read_text().splitlines()[1:]]
+        assert len(records) == runs[name][5]
+        assert all(min_length <= length <= 64 for _, _, length in records)
+        assert (CASES / f"{name}.stream.hex").read_text() == (CASES / "min_length_32.stream.hex").read_text()
+        assert (CASES / f"{name}.tab1.hex").read_text() == (CASES / "min_length_32.tab1.hex").read_text()
+    assert runs["min_length_32"][5] > runs["min_length_48"][5] > runs["min_length_64"][5] > 0
