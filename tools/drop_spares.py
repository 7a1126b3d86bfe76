import re
import sys

# Removes the spare cells (instances named spare_*) from a flat netlist for a proof against a netlist that has
# none. A spare's output may reach other spares, or a flop's scan input through buffers, inverters and delay
# cells, and nothing else; any other reader stops the script. A spare flop's output is then held at 0, which
# only scan inputs see, and the proof holds scan_en low.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
OUTPUTS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances.append((match, cell, name.lstrip("\\"), pins))

    readers = {}
    for match, cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                readers.setdefault(net, []).append((cell, name, pin))
    drivers = {}
    for match, cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (cell, name)

    bodies = {name: match.group(3) for match, cell, name, pins in instances}
    spares = [item for item in instances if item[2].startswith("spare_")]
    if not spares:
        sys.exit(f"drop_spares: {source} has no spare cells")
    held = []
    for match, cell, name, pins in spares:
        for pin, net in pins.items():
            if pin not in OUTPUTS or not net:
                continue
            pending = [net]
            while pending:
                current = pending.pop()
                for reader_cell, reader, reader_pin in readers.get(current, []):
                    if reader.startswith("spare_") or reader_pin == "SCD":
                        continue
                    if PASS_THROUGH.match(reader_cell):
                        pending += [next_net for next_pin, next_net in
                                    dict(PIN.findall(bodies[reader])).items() if next_pin in OUTPUTS]
                        continue
                    sys.exit(f"drop_spares: {name}/{pin} reaches {reader}/{reader_pin} ({reader_cell})")
            if not cell.startswith("sg13g2_tie"):
                held.append(net)

    removed = {id(item[0]) for item in spares}
    pieces = []
    last = 0
    for match, cell, name, pins in instances:
        if id(match) in removed:
            pieces.append(text[last:match.start()])
            last = match.end()
    pieces.append(text[last:])
    text = "".join(pieces)
    end = text.rindex("endmodule")
    text = text[:end] + "".join(f"  assign {net} = 1'b0;\n" for net in held) + text[end:]
    open(target, "w").write(text)
    print(f"drop_spares: {len(spares)} spare cells removed, {len(held)} spare outputs held at 0")


if __name__ == "__main__":
    main()
