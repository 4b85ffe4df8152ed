import re
import sys

# synthesis numbers the clock gates, and the numbers move when the logic before them changes. each
# gate is named here after the first register that it clocks, so that the comparison can match it.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

gates = {}
clocked = {}
for match in instance.finditer(text):
    cell, name, pins = match.groups()
    pins = {pin: net.strip() for pin, net in connection.findall(pins)}
    if cell.startswith("sg13g2_slgcp"):
        gates[name] = pins.get("GCLK")
    elif "CLK" in pins and "dfrbp" in cell:
        clocked.setdefault(pins["CLK"], []).append(name)

renames = {}
for name, clock in gates.items():
    registers = sorted(clocked.get(clock, []))
    if registers:
        plain = registers[0].lstrip("\\")
        renames[name] = "\\gate_of." + plain + " "
declaration = re.compile(r"^(\s*sg13g2_slgcp\w*\s+)(\\\S+|\w+)(\s*\()", re.M)
text = declaration.sub(lambda match: match.group(1) + renames.get(match.group(2), match.group(2)) + match.group(3), text)
open(target, "w").write(text)
print(f"name_gates: {len(renames)} of {len(gates)} clock gates named after a register they clock")
