#!/usr/bin/env python3
# Proof that the ingest's erasure count loads only in HEADER, CHECK or a pending check
#
# Copies the ingest under build/formal, adds the assertions below at the end of the module and
# proves them by k-induction from a reset in the first cycle. The main assertion says that
# beat_count_valid_q never holds outside HEADER, CHECK and the pending check of a header that goes
# straight to DATA, so that term of the context gate's enable is covered by the others. With
# --weaken the assertion leaves out the pending check, which must fail, to show that the proof is
# not vacuous.

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--weaken", action="store_true", help="leave the pending check out of the assertion, which must fail")
options = parser.parse_args()

root = Path(__file__).resolve().parents[2]
folder = root / "build" / "formal" / ("context_beat_count_weak" if options.weaken else "context_beat_count")
if folder.exists():
    shutil.rmtree(folder)
folder.mkdir(parents=True)

covered = "state_q[HEADER] || state_q[CHECK]" if options.weaken else "state_q[HEADER] || state_q[CHECK] || check_pending_q"
assertions = f"""
  // Start from a reset, then prove the state one-hot, the pending check only in DATA, the count's
  // two stages in the first cycles of a check, and the count
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb begin
    if (!formal_started) assume (rst);
    if (formal_started) assert (state_q != 5'd0 && (state_q & (state_q - 5'd1)) == 5'd0);
    if (formal_started) assert (!check_pending_q || state_q[DATA]);
    if (formal_started) assert (!group_valid_q || state_q[HEADER] || ((state_q[CHECK] || check_pending_q) && check_age_q == 2'd0));
    if (formal_started) assert (!beat_count_valid_q || state_q[HEADER] || ((state_q[CHECK] || check_pending_q) && check_age_q <= 2'd1));
    if (formal_started) assert (!beat_count_valid_q || {covered});
  end
"""

# Add the assertions before the ingest's endmodule
text = (root / "rtl" / "lrc_ingest.sv").read_text()
end = text.rindex("endmodule")
(folder / "lrc_ingest.sv").write_text(text[:end] + assertions.lstrip("\n") + "\n" + text[end:])
shutil.copy(root / "rtl" / "lrc_pkg.sv", folder / "lrc_pkg.sv")
(folder / "context.sby").write_text("""[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang lrc_pkg.sv lrc_ingest.sv --top lrc_ingest
prep -top lrc_ingest

[files]
lrc_pkg.sv
lrc_ingest.sv
""")

# Run the proof
print(f"proving in {folder.relative_to(root)}{' with the weakened assertion' if options.weaken else ''}", flush=True)
start = time.time()
result = subprocess.run(["sby", "-f", "context.sby"], cwd=folder, capture_output=True, text=True)
seconds = time.time() - start
summary = [line for line in result.stdout.splitlines() if "summary:" in line or "DONE" in line]
print("\n".join(summary))
passed = result.returncode == 0 and any("DONE (PASS" in line for line in summary)
failed = any("DONE (FAIL" in line for line in summary)
if options.weaken:
    if not failed:
        sys.exit(f"PROOF WRONG: the weakened assertion did not fail ({seconds:.0f} s)")
    print(f"WEAKENED ASSERTION FAILS, as it must ({seconds:.0f} s)")
elif not passed:
    sys.exit(f"NOT PROVEN: exit {result.returncode} ({seconds:.0f} s)")
else:
    print(f"PROVEN ({seconds:.0f} s)")
