#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py    Solver program ROM and model accuracy checks
# ----------------------------------------------------------------------------

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import iqc_estimate as est    # noqa: E402
import iqc_model              # noqa: E402

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name} {detail}")


# ROM rows of the package against the assembled program
with open(os.path.join(ROOT, "rtl", "iqc_solve_pkg.sv")) as handle:
    package = handle.read()
rows = [int(v, 16) for v in re.findall(r"return 34'h([0-9A-Fa-f]+);", package)]
check("program rom", rows == est.program_words(),
      f"{len(rows)} rows against {len(est.PROGRAM)} instructions")
length = re.search(r"PROGRAM_LENGTH = (\d+);", package)
check("program length", length and int(length.group(1)) == len(est.PROGRAM))
count = re.search(r"REGISTERS = (\d+);", package)
check("register count", count and int(count.group(1)) == est.REGISTERS)
listed = [int(v) for v in re.findall(r"4'd\d+:\s+return 5'd(\d+);", package)]
check("target registers", listed == est.TARGET_REGISTERS, f"{listed}")
reset = re.search(r"SOLVE_CFG_RESET = \{([^}]*)\}", package)
values = [int(v.replace("_", ""), 16) for v in re.findall(r"32'h([0-9A-Fa-f_]+)", reset.group(1))][::-1]
check("configuration reset", values == est.SOLVE_CFG_RESET, f"{values}")

# closed loop converges and every refused signal is refused
rows, _, _ = iqc_model.closed_loop(blocks=10, log=None)
check("closed loop written", all(r[1] == 0 for r in rows))
check("closed loop image", rows[-1][5] < -45.0, f"{rows[-1][5]:.1f} dB")
check("closed loop leakage", rows[-1][6] < -55.0, f"{rows[-1][6]:.1f} dBc")
for name, code in iqc_model.qualification(log=None):
    expected = {"rich signal": 0, "CW tone": 5, "CW after noise": 5, "zero loopback": 4,
                "zero TX": 3}[name]
    check(f"qualification {name}", code == expected, f"result {code}")

print(f"model: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
