#!/usr/bin/env python3
# ============================================================================
# reset_xcheck_lr.py: four-state reset benches at 1,024 bins
# ============================================================================

import argparse
import sys
from pathlib import Path

SOURCE = Path(__file__).resolve().parent / "reset_xcheck.sv"

# Each edit must match the released bench exactly as often as given, so that
# a change there stops the copy instead of leaving a 512-bin bench behind
EDITS = [
    ("output logic [9*CHANNELS-1:0] pix_bin,", "output logic [10*CHANNELS-1:0] pix_bin,", 1),
    ("pix_bin[9*channel +: 9] = 9'(random_next());", "pix_bin[10*channel +: 10] = 10'(random_next());", 1),
    ("logic [143:0] pix_bin;", "logic [159:0] pix_bin;", 1),
    ("logic [35:0] pix_bin;", "logic [39:0] pix_bin;", 1),
    ("wire  [10:0]  hist_tuser;", "wire  [11:0]  hist_tuser;", 1),
    ("wire  [8:0]  rd_bin;", "wire  [9:0]  rd_bin;", 1),
    ("localparam int BEATS   = FRAMES * 2048;", "localparam int BEATS   = FRAMES * 4096;", 2),

    # The clearing pass is 512 cycles longer, and correction and readout end
    # about 5,400 cycles after the closing strobe with the consumer stalling
    ("localparam int      CLEAR_CYCLES   = 700;", "localparam int      CLEAR_CYCLES   = 1212;", 1),
    ("localparam int      READOUT_CYCLES = 3000;", "localparam int      READOUT_CYCLES = 6000;", 1),

    ("// reset_xcheck.sv: four-state reset benches of the top and partition",
     "// reset_xcheck_lr.sv: reset_xcheck.sv at 1,024 bins, by reset_xcheck_lr.py", 1),
]


def main():
    parser = argparse.ArgumentParser(description="Write the four-state reset benches for 10-bit bins.")
    parser.add_argument("out", help="bench file to write")
    args = parser.parse_args()

    text = SOURCE.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            print(f"reset_xcheck_lr: '{old}' found {found} times in {SOURCE.name}, expected {count}")
            return 2
        text = text.replace(old, new)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
