#!/usr/bin/env python3
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "power"))
import breakdown  # noqa: E402

# The member patterns of the two pipe groups as they stood for two stages.
TWO_STAGE_PATTERNS = {
    "lane_power_pipe": r"^g_lane\[(?P<index>\d)\]\.u_power_pipe\.g_stages\.stage\[(\d|[1-3]\d|4[2-9]|[5-7]\d|8[01])\]",
    "lane_request_pipe": r"^g_lane\[(?P<index>\d)\]\.u_inter_request_pipe\.g_stages\.stage\["
                         r"(\d|[1-6]\d|70|7[3-9]|[89]\d|1[0-3]\d|14[0-3])\]",
}
UNITS = {"write": "g_antenna", "stream": "g_antenna", "coef": "g_antenna",
         "inter_request": "g_lane", "inter_data": "g_lane", "power": "g_lane"}
PAIR_PINS = next(group for group in breakdown.GROUPS if group.name == "pair_pins")
failures = 0


def registers(widths, stages):
    names = []
    for kind, count in stages.items():
        for index in range(4):
            for bit in range(count * widths[kind]):
                names.append(f"{UNITS[kind]}[{index}].u_{kind}_pipe.g_stages.stage[{bit}]$_DFF_P_")
    return names


def select(names, widths):
    stages = breakdown.pipe_stages_of(names, widths)
    pipe_groups = [group for group in breakdown.GROUPS if group.pipe]
    groups = breakdown.groups_present(pipe_groups, stages, widths)
    member, _ = breakdown.members_of(groups, names, widths)
    return stages, groups, member


def check(name, condition, detail):
    global failures
    print(f"{'ok  ' if condition else 'FAIL'} {name}: {detail}")
    failures += not condition


def expect_failure(name, pattern, action):
    global failures
    try:
        action()
    except breakdown.InputError as error:
        check(name, pattern in str(error), f"FAIL {error}")
        return
    check(name, False, "passed")


widths = breakdown.read_pipe_widths(ROOT / "rtl" / "kangaroo_csi.sv")

# Release 2.0: two stages on every pipe.
names = registers(widths, {kind: 2 for kind in UNITS})
stages, groups, member = select(names, widths)
for group_name, pattern in TWO_STAGE_PATTERNS.items():
    old = {name for name in names if breakdown.re.search(pattern, name)}
    new = {name for name, group in member.items() if group == group_name}
    check(f"two_stage_{group_name}", old == new, f"{len(new)} registers, {len(old)} by the two-stage pattern")
strobe = breakdown.expand_strobe(PAIR_PINS.strobes[0], "2", stages, widths)
check("two_stage_write_valid", strobe.endswith(r"stage\[147\]\$"), strobe)

# Release 4.0: one stage, none on the powers.
names = registers(widths, {"write": 1, "stream": 1, "coef": 1, "inter_request": 1, "inter_data": 1})
stages, groups, member = select(names, widths)
check("one_stage_power_left_out", "lane_power_pipe" not in {group.name for group in groups},
      ", ".join(group.name for group in groups))
request = sorted(name for name, group in member.items() if group == "lane_request_pipe")
check("one_stage_request_bits", len(request) == 4 * 71 and not any("stage[71]" in name or "stage[72]" in name
                                                                    for name in request),
      f"{len(request)} registers")
strobe = breakdown.expand_strobe(PAIR_PINS.strobes[0], "0", stages, widths)
check("one_stage_write_valid", strobe.endswith(r"stage\[73\]\$"), strobe)

# Bad inputs: no write pipe for the bank pair strobe, and a request pipe
# that holds only its request and write-enable bits.
names = registers(widths, {"stream": 1, "coef": 1, "inter_request": 1, "inter_data": 1})
stages = breakdown.pipe_stages_of(names, widths)
expect_failure("no_write_pipe", "u_write_pipe has no register",
               lambda: breakdown.expand_strobe(PAIR_PINS.strobes[0], "0", stages, widths))
names = [name for name in registers(widths, {"inter_request": 1}) if "stage[71]" in name or "stage[72]" in name]
expect_failure("request_control_bits_only", "lane_request_pipe matches no register", lambda: select(names, widths))

sys.exit(1 if failures else 0)
