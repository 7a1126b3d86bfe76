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

# Next-state logic of a register in the proof netlist, back to the flip-flops that feed it
REGISTER_CONE = "%ci1 %ci1:+[D] %ci*:-$aldff,$adff,$dff,$dlatch"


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
        # stop_found_q cleared in LOOK on an empty start, in all three branches (sign-off mutants 10 and 11)
        "coverage_walk_look_empty.sv": replace_once(text, LOOK_EMPTY, LOOK_EMPTY.replace(
            "begin\n              if", "begin\n              stop_found_q <= 1'b0;\n              if", 1), "walk"),
        # Unchanged copy, for the changes made on the proof netlist
        "coverage_walk_copy.sv": text,
        # the stop entry never marked found in READ2
        "coverage_walk_read2_stop.sv": replace_once(text, READ2_STOP, READ2_STOP.replace("1'b1", "1'b0"), "walk"),
        # bucket_q held in LOOK on an empty start
        "coverage_walk_look_bucket.sv": replace_once(text, LOOK_BUCKET,
                                                     LOOK_BUCKET.replace("bucket_q + 5'd1", "bucket_q"), "walk"),
    }


def walk_draws(source):
    # Sign-off mutants 10 and 11 tie low the output of the cell that selects stop_found_q's value in LOOK on an
    # empty start. The sign-off reports the line where that cell's source begins, the branch's first statement
    # (if (bucket_q != 5'd31)), although the cell covers the whole branch. Here the same cell of the proof
    # netlist is found by that source position and changed in the same way.
    if source.count(LOOK_EMPTY) != 1:
        raise SystemExit("walk: the empty start branch is not found exactly once")
    start = source.index(LOOK_EMPTY)
    line = source.count("\n", 0, start) + 2
    branch = LOOK_EMPTY.split("\n")[1]
    column = len(branch) - len(branch.lstrip()) + 1
    site = f"coverage_walk_copy.sv:{line}.{column}-*"

    def draw(name, register, port):
        return (f"select -set site w:u_mut.{register} {REGISTER_CONE} a:src={site} %i\n"
                "select -assert-count 1 @site\n"
                f"mutate -list 1 -mode const0 -port {port} -portbit 0 -o {name}_cell.ys @site\n"
                "logger -expect log \"Add (input|output) constant 0 at\" 1\n"
                f"script {name}_cell.ys\n"
                "logger -check-expected\n"
                "select -clear\n")

    return {
        # The sign-off's change: stop_found_q's value on an empty start stuck at 0
        "walk_drawn.ys": draw("walk_drawn", "stop_found_q", "Y"),
        # Control at the same branch: bit 0 of bucket_q's value on an empty start stuck at 0
        "walk_drawn_bad.ys": draw("walk_drawn_bad", "bucket_q", "B"),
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

    walk = (arguments.rtl / "coverage_walk.sv").read_text()
    files = walk_variants(walk)
    files.update(walk_draws(walk))
    slot = (arguments.rtl / "coverage_slot.sv").read_text()
    # Lane 0 is the site of sign-off mutants 32 and 31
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
