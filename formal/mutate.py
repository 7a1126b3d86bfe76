import argparse
import re
from pathlib import Path

# Each change is a text edit that must match exactly once.
LOOK_EMPTY = "            if (start_empty) begin\n              if (bucket_q != 5'd31) begin\n"
LOOK_BUCKET = "              if (bucket_q != 5'd31) begin\n                bucket_q <= bucket_q + 5'd1;\n"
READ2_STOP = "            stop_found_q <= 1'b1;\n"
LANE_COMPARE = "          clear_lanes[j] = ((LANE_BITS+1)'(j) >= high_lane);\n"
SLOT_INSTANCE = "    coverage_slot #(\n      .LANES (LANES)\n    ) u_slot ("
LAST_OFFSET = "  assign last_offset = delay_high_q[LAST] - 18'd1;\n"


def replace_once(text, old, new, name):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"{name}: the text to change occurs {count} times")
    return text.replace(old, new)


def rename(text, old, new):
    return re.sub(rf"^module {old} ", f"module {new} ", text, count=1, flags=re.M)


def walk_variants(source):
    text = rename(source, "coverage_walk", "coverage_walk_mutant")
    return {
        # stop_found_q cleared in LOOK on an empty start (sign-off mutants 10 and 11)
        "coverage_walk_look_empty.sv": replace_once(text, LOOK_EMPTY, LOOK_EMPTY.replace(
            "begin\n              if", "begin\n              stop_found_q <= 1'b0;\n              if", 1), "walk"),
        # the stop entry never marked found in READ2
        "coverage_walk_read2_stop.sv": replace_once(text, READ2_STOP, READ2_STOP.replace("1'b1", "1'b0"), "walk"),
        # bucket_q held in LOOK on an empty start
        "coverage_walk_look_bucket.sv": replace_once(text, LOOK_BUCKET,
                                                     LOOK_BUCKET.replace("bucket_q + 5'd1", "bucket_q"), "walk"),
    }


def slot_variant(source, lane):
    # Bit 1 of high_lane stuck at 1 in the right edge's compare for one lane, where MUTATE is set
    text = rename(source, "coverage_slot", "coverage_slot_mutant")
    text = replace_once(text, "  parameter  int LANES = 8,\n",
                        "  parameter  int LANES = 8,\n  parameter  bit MUTATE = 1'b1,\n", "slot")
    changed = ("          clear_lanes[j] = ((LANE_BITS+1)'(j) >= ((MUTATE && (e == 1) && (j == %d))\n"
               "                                               ? (high_lane | (LANE_BITS+1)'(2)) : high_lane));\n" % lane)
    return replace_once(text, LANE_COMPARE, changed, "slot")


def main():
    parser = argparse.ArgumentParser(description="Write changed copies of RTL modules for the proofs and the bench.")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    files = walk_variants((arguments.rtl / "coverage_walk.sv").read_text())
    slot = (arguments.rtl / "coverage_slot.sv").read_text()
    # Lane 0 is the site of sign-off mutants 31 and 30
    files["coverage_slot_lane0.sv"] = slot_variant(slot, 0)
    files["coverage_slot_lane1.sv"] = slot_variant(slot, 1)
    # Slot 1 alone takes the changed slot, as in the sign-off's mutants
    files["coverage_slot1.sv"] = replace_once((arguments.rtl / "coverage.sv").read_text(), SLOT_INSTANCE,
                                              "    coverage_slot_mutant #(\n      .LANES (LANES),\n"
                                              "      .MUTATE (s == 1)\n    ) u_slot (", "coverage")
    # Last pixel taken from the high end itself, one group too far where it lies on a group boundary
    files["slice_setup_rounded.sv"] = replace_once((arguments.rtl / "slice_setup.sv").read_text(), LAST_OFFSET,
                                                   LAST_OFFSET.replace(" - 18'd1", ""), "slice_setup")

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)


if __name__ == "__main__":
    main()
