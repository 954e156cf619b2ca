--- a/model/pdec_model.py
+++ b/model/pdec_model.py
@@ -179,6 +179,53 @@
     return min(data & 0xF, FLIP_LIMIT)
 
 
+# Status registers
+INDEX_ERROR = 0x02
+INDEX_CW_COUNT = 0x03
+INDEX_FAIL_COUNT = 0x04
+INDEX_FLIP_COUNT = 0x05
+ERROR_FRAMING = 1 << 0
+ERROR_CRC_FAIL = 1 << 1
+WORD = (1 << 32) - 1
+
+
+class StatusRegisters:
+    """ERROR and the three counters, stepped one clk cycle at a time from the core reset."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.values = {INDEX_ERROR: 0, INDEX_CW_COUNT: 0, INDEX_FAIL_COUNT: 0, INDEX_FLIP_COUNT: 0}
+
+    def next_error(self, error, framing, failed, cleared):
+        """ERROR after a cycle with these events. A flag set and cleared in the same cycle stays set."""
+        error &= ~cleared
+        if framing:
+            error |= ERROR_FRAMING
+        if failed:
+            error |= ERROR_CRC_FAIL
+        return error
+
+    def cycle(self, sent=None, framing=False, write=None, read=None):
+        """Step one cycle and return the value read, if any, which is the one from before the cycle.
+
+        sent is (crc_ok, attempts) of a codeword whose last output beat is taken in the cycle,
+        framing marks a discarded LLR beat, write is the data of a write to ERROR and read the
+        index of a register read.
+        """
+        value = None if read is None else self.values[read]
+        failed = sent is not None and not sent[0]
+        cleared = 0 if write is None else write & (ERROR_FRAMING | ERROR_CRC_FAIL)
+        self.values[INDEX_ERROR] = self.next_error(self.values[INDEX_ERROR], framing, failed, cleared)
+        if sent is not None:
+            self.values[INDEX_CW_COUNT] = (self.values[INDEX_CW_COUNT] + 1) & WORD
+            self.values[INDEX_FLIP_COUNT] = (self.values[INDEX_FLIP_COUNT] + sent[1] - 1) & WORD
+        if failed:
+            self.values[INDEX_FAIL_COUNT] = (self.values[INDEX_FAIL_COUNT] + 1) & WORD
+        return value
+
+
 class BlockDecoder:
     """Decodes the way the hardware does, in leaf blocks of 64 with resume and replay."""
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -483,6 +483,154 @@
     return problems
 
 
+# CRC failure flag
+
+ERROR = model.INDEX_ERROR
+FAIL_COUNT = model.INDEX_FAIL_COUNT
+PASSED = (True, 1)
+FAILED = (False, 9)
+
+
+def crc_flag_problems(make):
+    problems = []
+    registers = make()
+
+    def expect(what, value, index=ERROR):
+        got = registers.cycle(read=index)
+        if got != value:
+            problems.append("%s: %s reads 0x%x, expected 0x%x" % (what, "ERROR" if index == ERROR else
+                                                                  "FAIL_COUNT", got, value))
+
+    # set, held and cleared
+    expect("at reset", 0)
+    registers.cycle(sent=PASSED)
+    expect("after a passing codeword", 0)
+    registers.cycle(sent=FAILED)
+    expect("after a failed codeword", 2)
+    expect("after a failed codeword", 1, FAIL_COUNT)
+    for _ in range(3):
+        registers.cycle(sent=PASSED)
+        for _ in range(50):
+            registers.cycle()
+    expect("after three passing codewords", 2)
+    for data in (0, 1, 0xFFFFFFFD):
+        registers.cycle(write=data)
+        expect("after a write of 0x%x" % data, 2)
+    registers.cycle(write=2)
+    expect("after a write of 0x2", 0)
+    registers.cycle(sent=FAILED)
+    registers.cycle(write=0xFFFFFFFE)
+    expect("after a write of 0xfffffffe", 0)
+
+    # conflicts of the same cycle
+    got = registers.cycle(sent=FAILED, read=ERROR)
+    if got != 0:
+        problems.append("a read in the cycle of a failure returns 0x%x, expected the old 0x0" % got)
+    expect("after a read in the cycle of a failure", 2)
+    registers.cycle(write=2)
+    registers.cycle(sent=FAILED, write=2)
+    expect("after a failure in the cycle of a clearing write", 2)
+    registers.cycle(write=2)
+    registers.cycle(sent=FAILED, write=1)
+    expect("after a failure in the cycle of a write of 0x1", 2)
+
+    # bit 0 beside the flag
+    registers.cycle(write=3)
+    registers.cycle(framing=True)
+    expect("after a framing error", 1)
+    registers.cycle(sent=FAILED)
+    expect("after a framing error and a failure", 3)
+    registers.cycle(write=2)
+    expect("after a framing error, a failure and a write of 0x2", 1)
+    registers.cycle(sent=FAILED)
+    registers.cycle(write=1)
+    expect("after a failure and a write of 0x1", 2)
+    registers.cycle(write=2)
+    expect("after the flags were cleared", 0)
+    expect("after the flags were cleared", 7, FAIL_COUNT)
+
+    # reset
+    registers.cycle(sent=FAILED)
+    registers.reset()
+    expect("after a core reset", 0)
+    expect("after a core reset", 0, FAIL_COUNT)
+
+    # FAIL_COUNT wraps and still sets the flag
+    registers.values[FAIL_COUNT] = model.WORD
+    registers.cycle(sent=FAILED)
+    expect("after FAIL_COUNT wrapped", 0, FAIL_COUNT)
+    expect("after FAIL_COUNT wrapped", 2)
+
+    # random events against the last failure and the last clear
+    rng = np.random.default_rng(17)
+    registers = make()
+    last_fail = last_clear = last_framing = last_framing_clear = -1
+    fails = sent = flips = 0
+    for step in range(20000):
+        outcome = None
+        if rng.random() < 0.05:
+            outcome = (bool(rng.random() < 0.6), int(rng.integers(1, 10)))
+            sent += 1
+            flips += outcome[1] - 1
+            if not outcome[0]:
+                fails += 1
+                last_fail = step
+        framing = bool(rng.random() < 0.02)
+        if framing:
+            last_framing = step
+        write = int(rng.integers(0, 1 << 32)) if rng.random() < 0.05 else None
+        if write is not None and write & 2:
+            last_clear = step
+        if write is not None and write & 1:
+            last_framing_clear = step
+        before = registers.values[ERROR]
+        got = registers.cycle(sent=outcome, framing=framing, write=write, read=ERROR)
+        expected = int(last_fail >= 0 and last_fail >= last_clear) << 1 | int(
+            last_framing >= 0 and last_framing >= last_framing_clear)
+        if got != before or registers.values[ERROR] != expected:
+            problems.append("random step %d: ERROR 0x%x, expected 0x%x" % (step, registers.values[ERROR], expected))
+            break
+    if (registers.values[model.INDEX_CW_COUNT], registers.values[FAIL_COUNT],
+            registers.values[model.INDEX_FLIP_COUNT]) != (sent, fails, flips):
+        problems.append("the counters read %d %d %d after random events, expected %d %d %d" % (
+            registers.values[model.INDEX_CW_COUNT], registers.values[FAIL_COUNT],
+            registers.values[model.INDEX_FLIP_COUNT], sent, fails, flips))
+    return problems
+
+
+def test_crc_fail_flag():
+    return crc_flag_problems(model.StatusRegisters)
+
+
+# flag faults that the checks above must catch
+class NotSticky(model.StatusRegisters):
+    def next_error(self, error, framing, failed, cleared):
+        error = super().next_error(error, framing, failed, cleared) & ~model.ERROR_CRC_FAIL
+        return error | (model.ERROR_CRC_FAIL if failed else 0)
+
+
+class ClearIgnored(model.StatusRegisters):
+    def next_error(self, error, framing, failed, cleared):
+        return super().next_error(error, framing, failed, cleared & ~model.ERROR_CRC_FAIL)
+
+
+class ClearWins(model.StatusRegisters):
+    def next_error(self, error, framing, failed, cleared):
+        error = super().next_error(error, framing, failed, cleared)
+        return error & ~model.ERROR_CRC_FAIL if cleared & model.ERROR_CRC_FAIL else error
+
+
+def test_crc_flag_faults_caught():
+    problems = []
+    for fault in (NotSticky, ClearIgnored, ClearWins):
+        found = crc_flag_problems(fault)
+        if not found:
+            problems.append("the flag checks pass a flag that is %s" % fault.__name__)
+        else:
+            print("     %s caught: %s" % (fault.__name__, found[0]))
+    return problems
+
+
 def main():
     print("reference model tests", flush=True)
     run("CRC against long division", test_crc)
@@ -499,6 +647,9 @@
     run("tests/cases decode alike at limit 8", test_release_cases_at_reset_limit)
     run("eco/flip_limit/cases decode to their expected results", test_limit_cases_decode)
     run("eco/flip_limit/cases are up to date", test_limit_cases_current)
+    run("ERROR.crc_fail set by failures, held and cleared by writing 1", test_crc_fail_flag)
+    run("the flag checks catch a flag that is not sticky, ignores the clear or lets it win",
+        test_crc_flag_faults_caught)
     passed = sum(results)
     print("%d passed, %d failed" % (passed, len(results) - passed))
     return 0 if passed == len(results) else 1
