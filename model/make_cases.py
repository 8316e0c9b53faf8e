#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py : generated testbench cases in tests/cases
# ----------------------------------------------------------------------------
"""Write the testbench's stimulus and expected streams from the model.

Every file is plain hex, one value a line, readable by $readmemh, after a
header of // comments.  A new case is a function decorated with @case that
returns a list of CaseFile.
"""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

MODEL = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))

from lttpr_model.lane import LaneConfig, run_lane, run_link  # noqa: E402
from lttpr_model.reference import check_stream  # noqa: E402
from lttpr_model.streams import fec_stream, false_sr_stream, skewed_lanes  # noqa: E402

OUTPUT = MODEL.parent / "tests" / "cases"
SIZE_LIMIT = 200 * 1024

RX_FORMAT = "20-bit RX word per line, bits [9:0] earlier on the wire"
TX_FORMAT = "20-bit TX word per line from the first deskewed symbol, bits [9:0] earlier"
LANE_FORMAT = "lane output per symbol from the first emitted one: {fec_start, sr, slot[10:0]}"

CASES = {}


@dataclass
class CaseFile:
    name: str
    description: list
    values: list
    digits: int
    notes: list = field(default_factory=list)


def case(function):
    CASES[function.__name__] = function
    return function


def config_line(config):
    return ("ctl_lane_en=%d ctl_scramble_en=%d ctl_fec_en=%d ctl_check_pattern=%d ctl_tx_pattern=%d "
            "ctl_sub_en=%d" % (config.lane_en, config.scramble_en, config.fec_en,
                               config.check_pattern, config.tx_pattern, config.sub_en))


def lane_values(receive):
    return [(symbol.fec_start << 12) | (symbol.sr << 11) | symbol.slot for symbol in receive.output]


def block_line(check):
    states = []
    for syndromes in check.blocks:
        if syndromes is None:
            states.append("unchecked")
        else:
            states.append("/".join("fail" if any(values) else "ok" for values in syndromes))
    return "TX blocks (interleave 0/1): " + ", ".join(states)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
@case
def false_sr(prefix):
    stream = false_sr_stream()
    config = LaneConfig()
    result = run_lane(stream.words, config)
    receive = result.receive[0]
    events = [event[1] for event in receive.events]
    sr_positions = [index for index, symbol in enumerate(receive.output) if symbol.sr]
    assert events == ["lock"] and len(sr_positions) == 15

    summary = [
        "Real SR every 512 symbols among scrambled data, with a D.x.3 (ending RD+) and D11.y",
        "pair every 16 symbols, which reads as K28.0 six bits into the pair. The stream starts",
        "in data, and BS every 64 symbols is the only comma. The first SR comes before lock.",
        "Configuration: " + config_line(config) + ", one lane.",
        "First symbol boundary at bit %d of RX word 0. Lock at offset %d after RX word %d, never lost."
        % (stream.skip_bits, receive.events[0][2], receive.events[0][0]),
        "K28.0 patterns off the symbol boundaries: %d. SR in the lane output: %d. Code and disparity errors: 0."
        % (len(stream.notes["false_positions"]), len(sr_positions)),
    ]
    return [
        CaseFile(prefix + "_rx", summary + [RX_FORMAT], stream.words, 5),
        CaseFile(prefix + "_lane", summary + [LANE_FORMAT], lane_values(receive), 4),
        CaseFile(prefix + "_sr", summary + ["index of each SR in the lane output"], sr_positions, 4),
        CaseFile(prefix + "_tx", summary + [TX_FORMAT], result.tx_words(0), 5),
    ]


def fec_case(prefix, scramble):
    if scramble:
        stream = fec_stream(scramble=True, rd=0, sr_in_second_block=100)
    else:
        stream = fec_stream()
    config = LaneConfig(scramble_en=scramble, fec_en=True)
    result = run_lane(stream.words, config)
    receive = result.receive[0]
    sent = check_stream(result.transmit[0].groups)
    assert receive.fec_errors == 1 and receive.code_errors == 0
    assert not sent.code_violations and not sent.disparity_errors

    if scramble:
        alignment = ["Deskew aligns at the only SR, data group 100 of P1, and the TX side frames at",
                     "the PM of P1, so the rest of P1 is sent without correction."]
    else:
        alignment = ["Deskew aligns at the only SR, the first group of P1, and the TX side frames at",
                     "the PM of P1, so P1 is sent without correction."]
    summary = [
        "FEC blocks P0, P1, A, B, A', B', C with correct parity. A' and B' repeat the symbols",
        "of A and B, and one D3.0 sent at RD- in A' arrives as D3.1 (bit h cleared).",
        "The source starts P1 at RD+, the TX side at RD-.",
    ] + alignment + [
        "Configuration: " + config_line(config) + ", same stream on every lane.",
        "Expected counters: sts_fec_errors=%d sts_code_errors=%d sts_disparity_errors=%d."
        % (receive.fec_errors, receive.code_errors, receive.disparity_errors),
        block_line(sent) + ". TX code and disparity errors: 0.",
    ]
    return [
        CaseFile(prefix + "_rx", summary + [RX_FORMAT], stream.words, 5),
        CaseFile(prefix + "_lane", summary + [LANE_FORMAT], lane_values(receive), 4),
        CaseFile(prefix + "_tx", summary + [TX_FORMAT], result.tx_words(0), 5),
    ]


@case
def fec_pass(prefix):
    return fec_case(prefix, scramble=False)


@case
def fec_scrambled(prefix):
    return fec_case(prefix, scramble=True)


def deskew_case(prefix, skews, aligned):
    streams = skewed_lanes(skews)
    configs = [LaneConfig()] * 4
    result = run_link([stream.words for stream in streams], configs)
    assert result.deskew.aligned == aligned

    summary = [
        "Four lanes with their own scrambled data and an SR every 384 symbols.",
        "Lane i starts its SR %s symbols after lane 0 at the RX pins." % "/".join(map(str, skews)),
        "Configuration: " + config_line(configs[0]) + " on every lane.",
    ]
    if aligned:
        summary.append("Expected: deskew aligns at the first SR, no deskew error.")
    else:
        summary.append("Expected: no alignment, a deskew error for every window, no TX start.")

    files = []
    for lane, stream in enumerate(streams):
        files.append(CaseFile("%s_rx%d" % (prefix, lane), summary + [RX_FORMAT], stream.words, 5))
        if aligned:
            files.append(CaseFile("%s_tx%d" % (prefix, lane), summary + [TX_FORMAT],
                                  result.tx_words(lane), 5))
    return files


@case
def deskew_64(prefix):
    return deskew_case(prefix, (0, 21, 42, 64), True)


@case
def deskew_65(prefix):
    return deskew_case(prefix, (0, 30, 12, 65), False)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def render(case_file):
    lines = ["// %s.hex: generated by model/make_cases.py, do not edit" % case_file.name]
    lines += ["// " + line for line in case_file.description]
    lines.append("// %d values" % len(case_file.values))
    lines += ["%0*x" % (case_file.digits, value) for value in case_file.values]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write generated testbench cases.")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error("unknown case: %s (known: %s)" % (", ".join(unknown), ", ".join(CASES)))

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        for case_file in CASES[name](name):
            text = render(case_file)
            if len(text) > SIZE_LIMIT:
                raise SystemExit("%s.hex is %d bytes, over %d" % (case_file.name, len(text), SIZE_LIMIT))
            path = arguments.out / (case_file.name + ".hex")
            path.write_text(text)
            print("%-24s %6d values" % (path.name, len(case_file.values)))


if __name__ == "__main__":
    main()
