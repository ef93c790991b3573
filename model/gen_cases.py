# ============================================================================
# gen_cases.py  Writes the top-level and lane test cases
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from jd_model import top_segment
from scenarios import MISSING_FAULTS, TOP_RUNS, lane_runs

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# entry kinds
WORD    = 0x0
SEGMENT = 0x1
GAP     = 0x2
END     = 0xF


def entry(kind, value, digits):
    return "%0*x" % (digits, (kind << (4 * digits - 4)) | value)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Top-level files
# ============================================================================

def chip_lines(segments):
    lines = []
    for index, segment in enumerate(segments):
        if index:
            lines.append(entry(SEGMENT, 0, 36))
        for item in segment.chip:
            if item[0] == "gap":
                lines.append(entry(GAP, item[1], 36))
            else:
                tlast, tuser, tdata = item
                lines.append(entry(WORD, (int(tlast) << 137) | (tuser << 128) | tdata, 36))
    return lines + [entry(END, 0, 36)]


def word_lines(streams):
    """sig.hex and llr_out.hex: (last, data) words, gaps, segment markers."""
    lines = []
    for index, stream in enumerate(streams):
        if index:
            lines.append(entry(SEGMENT, 0, 20))
        for item in stream:
            if item[0] == "gap":
                lines.append(entry(GAP, item[1], 20))
            else:
                last, data = item
                lines.append(entry(WORD, (int(last) << 64) | data, 20))
    return lines + [entry(END, 0, 20)]


def fault_lines(faults):
    """A fault of one slot sets bit 72 and gives the slot in 71:64."""
    lines = []
    for code, user, field, iteration, *more in faults:
        value = (code << 32) | (user << 16) | (field << 8) | iteration
        if more:
            value |= (0x100 | more[0]) << 64
        if len(more) > 1:
            value |= more[1] << 40
        lines.append(entry(WORD, value, 20))
    return lines + [entry(END, 0, 20)]


def write_top(run, directory):
    os.makedirs(directory, exist_ok=True)
    results = []
    # The model knows a missing packet by code 1 alone
    faults = [(1 if code in MISSING_FAULTS else code, user, field, iteration, *more)
              for code, user, field, iteration, *more in run.faults]
    for index, segment in enumerate(run.segments):
        fe_reset = run.fe_reset if index == 0 and run.fe_reset != 0xFFFFFFFF else None
        results.append(top_segment(segment.chip, segment.sig, faults, fe_reset))
    write(os.path.join(directory, "chip.hex"), chip_lines(run.segments))
    write(os.path.join(directory, "sig.hex"), word_lines([segment.sig for segment in run.segments]))
    write(os.path.join(directory, "llr_out.hex"), word_lines([result.words for result in results]))
    write(os.path.join(directory, "faults.hex"), fault_lines(run.faults))
    write(os.path.join(directory, "params.hex"),
          ["%08x" % value for value in run.params()] + ["f0000000"])
    return results


def describe_top(run, results):
    for index, result in enumerate(results):
        slots = ", ".join("%d (%d users, %d it)"
                          % (configuration.slot, len(configuration.users), configuration.iterations)
                          for configuration in result.detected)
        print("  top %-12s segment %d  slots %s" % (run.name, index, slots or "none"))
        if result.lost_slots or result.lost_configurations:
            print("  %-16s lost slots %s, lost configurations %s"
                  % ("", result.lost_slots, result.lost_configurations))
        users = sum(len(configuration.users) for configuration in result.detected)
        print("  %-16s users %d  passes %d  packets %d  words %d"
              % ("", users, len(result.passes), result.packets, len(result.words)))


# ============================================================================
# Lane files
# ============================================================================

def write_lane(run, directory):
    os.makedirs(directory, exist_ok=True)
    signature = [entry(WORD, (bank << 72) | (address << 64) | data, 24)
                 for bank, address, data in run.signature]
    apriori = []
    job = []
    residual = []
    correction = []
    extrinsic = []
    for step in run.passes:
        apriori += [entry(WORD, (address << 64) | data, 24) for address, data in step.apriori]
        apriori.append(entry(SEGMENT, 0, 24))
        job.append(entry(WORD, step.job.word(), 8))
        residual += [entry(WORD, data, 44) for data in step.residual]
        residual.append(entry(SEGMENT, 0, 44))
        correction += [entry(WORD, data, 44) for data in step.correction]
        correction.append(entry(SEGMENT, 0, 44))
        extrinsic += [entry(WORD, (int(index == len(step.extrinsic) - 1) << 64) | data, 20)
                      for index, data in enumerate(step.extrinsic)]
        extrinsic.append(entry(SEGMENT, 0, 20))
    write(os.path.join(directory, "sig.hex"), signature + [entry(END, 0, 24)])
    write(os.path.join(directory, "apr.hex"), apriori + [entry(END, 0, 24)])
    write(os.path.join(directory, "job.hex"), job + [entry(END, 0, 8)])
    write(os.path.join(directory, "res.hex"), residual + [entry(END, 0, 44)])
    write(os.path.join(directory, "cor.hex"), correction + [entry(END, 0, 44)])
    write(os.path.join(directory, "ext.hex"), extrinsic + [entry(END, 0, 20)])
    write(os.path.join(directory, "params.hex"), ["%08x" % value for value in run.params()] + ["f0000000"])


def describe_lane(run):
    active = sum(step.job.active for step in run.passes)
    print("  lane %-11s passes %d (%d active)  signature writes %d"
          % (run.name, len(run.passes), active, len(run.signature)))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write tests/cases from the reference model.")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    for build in TOP_RUNS:
        run = build()
        results = write_top(run, os.path.join(arguments.output, "top", run.name))
        describe_top(run, results)

    for run in lane_runs():
        write_lane(run, os.path.join(arguments.output, "lane", run.name))
        describe_lane(run)


if __name__ == "__main__":
    main()
