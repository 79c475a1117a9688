# ============================================================================
# invert_output.py  Deliberate damage: one output port of a netlist inverted
# ============================================================================
# Usage: invert_output.py NETLIST PORT
#
# The nets that the port named inside the netlist become an internal wire,
# and the port is driven by its complement. The equivalence check must end
# with a counterexample on such a netlist. The script stops if the port is
# not a one-bit output of the netlist or if no cell connects to it.
import re
import sys


def main():
    path, port = sys.argv[1], sys.argv[2]
    text = open(path).read()
    wire = "damaged_" + port
    name = re.escape(port)

    declaration = re.search(r"^\s*output\s+" + name + r"\s*;\s*$", text, re.M)
    if declaration is None:
        sys.exit(f"invert_output: {port} is not a one-bit output of {path}")
    connection = re.compile(r"\(\s*" + name + r"\s*\)")
    text, count = connection.subn(f"({wire})", text)
    if count == 0:
        sys.exit(f"invert_output: no cell connects to {port} in {path}")

    # The wire is declared after the port, and the inverter closes the same
    # module, so that both stand in the module that owns the port.
    declaration = re.search(r"^\s*output\s+" + name + r"\s*;\s*$", text, re.M)
    text = text[:declaration.end()] + f"\n wire {wire};" + text[declaration.end():]
    end = text.find("endmodule", declaration.end())
    if end < 0:
        sys.exit(f"invert_output: no endmodule after {port} in {path}")
    text = text[:end] + f" assign {port} = ~{wire};\n" + text[end:]

    open(path, "w").write(text)
    print(f"damage: {port} inverted, {count} connections moved to {wire}")


if __name__ == "__main__":
    main()
