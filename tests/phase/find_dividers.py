"""Divider nets of the top's netlist"""

import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


# Find the one register instance of a divider and its data and output nets
def divider(text, name):
    pattern = re.compile(r"^\s*(\w+)\s+\\u_clkgen\." + name + r"\S*\s*\((.*?)\);", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"find_dividers: FAIL {len(found)} register instances of u_clkgen.{name}, expected 1")
    cell, connections = found[0]
    pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
    outputs = [pin for pin in ("Q", "QN") if pin in pins]
    if "D" not in pins or len(outputs) != 1:
        sys.exit(f"find_dividers: FAIL pins of {cell} u_clkgen.{name} not understood: {sorted(pins)}")
    return cell, pins["D"], pins[outputs[0]], outputs[0] == "QN"


def main():
    netlist, header = sys.argv[1], sys.argv[2]
    with open(netlist) as stream:
        text = stream.read()
    half = divider(text, "half_div")
    quarter = divider(text, "quarter_div")
    if half[3] != quarter[3]:
        sys.exit("find_dividers: FAIL the two dividers differ in output polarity")
    with open(header, "w") as stream:
        stream.write(f"`define PHASE_HALF_D dut.{half[1]} \n")
        stream.write(f"`define PHASE_HALF_OUT dut.{half[2]} \n")
        stream.write(f"`define PHASE_QUARTER_D dut.{quarter[1]} \n")
        stream.write(f"`define PHASE_QUARTER_OUT dut.{quarter[2]} \n")
        stream.write(f"`define PHASE_DIVIDER_INVERTED 1'b{int(half[3])}\n")
    for label, (cell, data, output, inverted) in (("half", half), ("quarter", quarter)):
        print(f"find_dividers: {label} divider {cell}, data {data}, output {output}{' inverted' if inverted else ''}")


if __name__ == "__main__":
    main()
