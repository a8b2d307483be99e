import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
REMOVED_PIN = "ig0_valid"
ALTERED_PIN = "cr1_valid"
ALTERED_BY_PS = 25.0
EXPECTED = ("lef/pins", "timing/func/SS")

good = Path(sys.argv[1])
faults = Path(sys.argv[2])
if not (good / "rcu.lef").is_file():
    sys.exit(f"views faults: no views in {good}")
shutil.rmtree(faults, ignore_errors=True)
faults.mkdir(parents=True)
for path in good.iterdir():
    if path.is_file():
        os.link(path, faults / path.name)

# a LEF with one pin removed
lef = (good / "rcu.lef").read_text()
lef, count = re.subn(rf"^  PIN {re.escape(REMOVED_PIN)}\n.*?^  END {re.escape(REMOVED_PIN)}\n", "", lef,
                     flags=re.S | re.M)
if count != 1:
    sys.exit(f"views faults: pin {REMOVED_PIN} not found in the LEF")
(faults / "rcu.lef").unlink()
(faults / "rcu.lef").write_text(lef)

# a Liberty model whose setup arc on one input is 25 ps too small
liberty = (good / "rcu_func_SS.lib").read_text()
pin = re.search(rf'pin\("{re.escape(ALTERED_PIN)}"\) \{{.*?timing_type : setup_rising;(.*?)\n      \}}', liberty,
                flags=re.S)
if not pin:
    sys.exit(f"views faults: no setup arc on {ALTERED_PIN} in the Liberty model")
arc = re.sub(r'values\("([-\d.]+)"\)', lambda value: f'values("{float(value.group(1)) - ALTERED_BY_PS:.5f}")',
             pin.group(1))
liberty = liberty[:pin.start(1)] + arc + liberty[pin.end(1):]
(faults / "rcu_func_SS.lib").unlink()
(faults / "rcu_func_SS.lib").write_text(liberty)

done = subprocess.run([sys.executable, str(ROOT / "checks" / "views_check.py"), str(faults), "--modes", "func",
                       "--corners", "SS"], capture_output=True, text=True)
failed = [line for line in done.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(failed))
missed = [item for item in EXPECTED if not any(line.startswith(f"FAIL  {item}:") for line in failed)]
if done.returncode == 0 or missed:
    print(f"views faults: the check passed {', '.join(missed) or 'the set'} with a LEF pin removed and a Liberty "
          f"arc altered")
    sys.exit(1)
print("views faults: the check failed on a LEF pin removed and a Liberty arc altered, as it must")
