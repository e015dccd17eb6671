#!/usr/bin/env python3
# TAP and memory BIST description, read from the RTL

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
parser.add_argument("--out", type=Path, required=True, help="JSON file")
parser.add_argument("--title", help="first key, generated_by")
parser.add_argument("--table", action="store_true", help="also print the documents' tables")
arguments = parser.parse_args()


def say(text):
    print(f"tap_description: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(2)


def source(name):
    path = arguments.rtl / name
    if not path.is_file():
        fail(f"{path} is missing")
    return re.sub(r"//[^\n]*", "", path.read_text())


def find(pattern, text, what):
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"cannot find {what}")
    return match


def literal(text):
    """Value of a SystemVerilog number such as 4'b0001, 32'h0000_0001 or 16."""
    text = text.replace("_", "").strip()
    match = re.fullmatch(r"(\d+)?'([bdh])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"b": 2, "d": 10, "h": 16}[match.group(2)])
    if text.isdigit():
        return int(text)
    fail(f"cannot read the number {text}")


tap = source("its_tap.sv")
mbist = source("its_mbist.sv")
package = source("its_pkg.sv")
top = source("fujairah_its.sv")

# Instruction register
ir_width = find(r"logic\s*\[(\d+):0\]\s*ir_shift\s*;", tap, "the instruction shift register")
ir_length = int(ir_width.group(1)) + 1
codes = {name: literal(value) for name, value in
         re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*INSTR_(\w+)\s*=\s*([^;]+);", tap)}
if "IDCODE" not in codes:
    fail("no IDCODE instruction")
capture_ir = literal(find(r"state\s*==\s*CAPTURE_IR\)\s*begin\s*ir_shift\s*<=\s*([^;]+);", tap,
                          "the value captured in Capture-IR").group(1))
reset_ir = find(r"if\s*\(!trst_n\)\s*begin\s*instruction\s*<=\s*INSTR_(\w+);", tap, "the instruction at reset").group(1)
tlr_ir = find(r"state\s*==\s*TEST_LOGIC_RESET\)\s*begin\s*instruction\s*<=\s*INSTR_(\w+);", tap,
              "the instruction in Test-Logic-Reset").group(1)
if "BYPASS for unknown codes" not in tap.replace("\n", " ") and not re.search(r"else\s+begin\s*dr_shift\[0\]\s*<=\s*1'b0;", tap):
    fail("no BYPASS register for unlisted codes")
bypass = (1 << ir_length) - 1
if bypass in codes.values():
    fail("the all-ones code selects a listed instruction, not BYPASS")

# Data registers: the shift register's bits that each selection shifts
idcode_default = literal(find(r"parameter\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*([^\s)]+)", tap, "the IDCODE parameter").group(1))
override = re.search(r"its_tap\s*#\s*\(\s*\.IDCODE\s*\(([^)]+)\)", top)
idcode = literal(override.group(1)) if override else idcode_default
shifts = {
    "IDCODE": find(r"if\s*\(select_idcode\)\s*begin\s*dr_shift\s*<=\s*\{tdi,\s*dr_shift\[(\d+):1\]\}", tap, "the IDCODE shift"),
    "BIST_STATUS": find(r"else if\s*\(select_status\)\s*begin\s*dr_shift\[(\d+):0\]\s*<=\s*\{tdi,", tap, "the status shift"),
}
dr_lengths = {name: int(match.group(1)) + 1 for name, match in shifts.items()}
find(r"else\s+begin\s*dr_shift\[0\]\s*<=\s*tdi;", tap, "the one-bit shift of the other registers")
dr_lengths["BIST_CTRL"] = 1
dr_lengths["BYPASS"] = 1
find(r"state\s*==\s*UPDATE_DR\s*&&\s*select_ctrl\)\s*begin\s*bist_start\s*<=\s*dr_shift\[0\];", tap, "the start bit update")

# Status fields, from the concatenation in the sequencer, least significant last
macro_count = literal(find(r"localparam\s+int\s+MACRO_COUNT\s*=\s*(\d+)\s*;", package, "MACRO_COUNT").group(1))
widths = {"fail": macro_count}
concatenation = find(r"assign\s+status\s*=\s*\{([^}]+)\}\s*;", mbist, "the status concatenation").group(1)
fields = []
bit = 0
for name in reversed([item.strip() for item in concatenation.split(",")]):
    width = widths.get(name, 1)
    fields.append({"name": name, "lsb": bit, "width": width})
    bit += width
if bit != dr_lengths["BIST_STATUS"]:
    fail(f"the status fields take {bit} bits, the register {dr_lengths['BIST_STATUS']}")
descriptions = {"draining": "the slice drains before the march", "active": "March C- runs (the BIST select)",
                "done": "the last run completed", "pass": "the last completed run found no fault",
                "fail": "one sticky fail bit for each macro"}
for field in fields:
    field["meaning"] = descriptions.get(field["name"], "")

# Fail bits by macro: the slice of bist_fail that each unit takes, way by way
fail_bits = []
for instance, low, high in [(match.group(1), match.group(3) or match.group(2), match.group(2))
                            for match in re.finditer(r"(u_\w+)\s*\((?:(?!\n\s*\);).)*?\.bist_fail\s*\(bist_fail\[(\d+)(?::(\d+))?\]\)",
                                                     top, re.S)]:
    for index, position in enumerate(range(int(low), int(high) + 1)):
        fail_bits.append({"bit": position, "macro": instance if low == high else f"{instance} way {index}"})
fail_bits.sort(key=lambda item: item["bit"])
if [item["bit"] for item in fail_bits] != list(range(macro_count)):
    fail(f"fail bits {[item['bit'] for item in fail_bits]} do not cover 0 to {macro_count - 1}")

# Start synchronizer: the stages of its_sync
sync = source("its_sync.sv")
sync_stages = len(re.findall(r"^\s*\w+\s*<=\s*\w+\s*;", find(r"always_ff\s*@\(posedge clk\)\s*begin(.*?)end", sync,
                                                                  "the synchronizer stages").group(1), re.M))

# March C-: the elements as the sequencer decodes them
wait_cycles = literal(find(r"localparam\s+int\s+WAIT_CYCLES\s*=\s*(\d+)\s*;", mbist, "WAIT_CYCLES").group(1))
last_element = literal(find(r"localparam\s+logic\s*\[\d+:0\]\s*LAST_ELEMENT\s*=\s*([^;]+);", mbist, "LAST_ELEMENT").group(1))
address_bits = int(find(r"logic\s*\[(\d+):0\]\s*address\s*;", mbist, "the address counter").group(1)) + 1


def decoded(name):
    expression = find(r"assign\s+%s\s*=\s*([^;]+);" % name, mbist, f"the decode of {name}").group(1)
    elements = [literal(value) for value in re.findall(r"element\s*==\s*([\d']+\w*)", expression)]
    if re.sub(r"\(element\s*==\s*[\d']+\w*\)|\||\s", "", expression):
        fail(f"{name} is not a list of elements: {expression}")
    return set(elements)


descending = decoded("descending")
expect_one = decoded("expect_value")
write_one = decoded("write_value")
find(r"assign\s+address_done\s*=\s*write_half\s*\|\s*\(element\s*==\s*LAST_ELEMENT\)\s*;", mbist,
     "the address step: after the write, or at once in the last element")
find(r"write_half\s*<=\s*element\s*==\s*3'd0\s*;", mbist, "the first element writing only")
addresses = 1 << address_bits
elements = []
for element in range(last_element + 1):
    if element == 0:
        operations = [f"w{int(element in write_one)}"]
    elif element == last_element:
        operations = [f"r{int(element in expect_one)}"]
    else:
        operations = [f"r{int(element in expect_one)}", f"w{int(element in write_one)}"]
    elements.append({"element": element, "order": "down" if element in descending else "up",
                     "operations": operations, "cycles": addresses * len(operations)})
march_cycles = sum(item["cycles"] for item in elements)

description = {
    "generated_by": (f"{arguments.title}: " if arguments.title else "") + "flow/tap_description.py from rtl/its_tap.sv, rtl/its_mbist.sv, rtl/its_sync.sv, rtl/its_pkg.sv and rtl/fujairah_its.sv",
    "ports": {"tck": "tap_tck", "tms": "tap_tms", "tdi": "tap_tdi", "tdo": "tap_tdo", "trst_n": "tap_trst_n"},
    "instruction_register": {
        "length": ir_length,
        "capture": format(capture_ir, f"0{ir_length}b"),
        "reset": reset_ir,
        "shift_order": "least significant bit first",
    },
    "instructions": [{"name": name, "code": format(code, f"0{ir_length}b"), "data_register": name}
                     for name, code in sorted(codes.items(), key=lambda item: item[1])]
                    + [{"name": "BYPASS", "code": format(bypass, f"0{ir_length}b"), "data_register": "BYPASS",
                        "note": "every code not listed selects BYPASS"}],
    "data_registers": {
        "IDCODE": {"length": dr_lengths["IDCODE"], "capture": f"0x{idcode:08x}"},
        "BYPASS": {"length": dr_lengths["BYPASS"], "capture": "0"},
        "BIST_CTRL": {"length": dr_lengths["BIST_CTRL"], "capture": "the start bit",
                      "fields": [{"name": "start", "lsb": 0, "width": 1,
                                  "meaning": "a rise begins a run, a fall stops it; updated in Update-DR"}]},
        "BIST_STATUS": {"length": dr_lengths["BIST_STATUS"], "capture": "the status, through one synchronizer a bit",
                        "fields": fields, "fail_bits": fail_bits},
    },
    "reset": {
        "trst_n": "asynchronous, active low: Test-Logic-Reset, instruction IDCODE, start bit 0, tdo 0",
        "test_logic_reset": f"instruction {tlr_ir}, start bit 0",
        "tdo": "changes on the falling edge of tap_tck, 0 outside Shift-IR and Shift-DR",
        "core_clk_domain": "core_rst_n resets the sequencer and its status to 0",
    },
    "bist": {
        "clock": "core_clk",
        "addresses": addresses,
        "start_synchronizer_cycles": sync_stages,
        "drain_cycles_at_least": wait_cycles,
        "march": elements,
        "march_cycles": march_cycles,
        "flush_cycles": wait_cycles,
        "clear_cycles": 1,
        "finish_cycles": 1,
        "sequence": ["set BIST_CTRL start to 1", "wait for done in BIST_STATUS",
                     "read pass and the fail bits", "set BIST_CTRL start to 0 before the next run"],
    },
}
arguments.out.parent.mkdir(parents=True, exist_ok=True)
# Put the first key on the first line, so that the file says there what made it
arguments.out.write_text(re.sub(r"^\{\n\s+", "{", json.dumps(description, indent=2)) + "\n")
say(f"wrote {arguments.out}: IR {ir_length} bits, {len(description['instructions'])} instructions, "
    f"BIST_STATUS {dr_lengths['BIST_STATUS']} bits, March C- {march_cycles} cycles")

if arguments.table:
    for instruction in description["instructions"]:
        register = description["data_registers"][instruction["data_register"]]
        print(f"{instruction['code']}  {instruction['name']:12s} {register['length']:3d}  {register['capture']}")
    for field in fields:
        print(f"status bits {field['lsb'] + field['width'] - 1}:{field['lsb']}  {field['name']}  {field['meaning']}")
    for item in elements:
        print(f"element {item['element']}: {item['order']} ({','.join(item['operations'])}) {item['cycles']} cycles")
