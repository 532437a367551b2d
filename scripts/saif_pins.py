import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "assign"}
SAIF_ENTRY = re.compile(r"\(\s*((?:\\.|[^\s()\\])+)\s+((?:\(\s*T[01XZBC]\s+\d+\s*\)\s*)+)\)")
SAIF_FIELD = re.compile(r"\(\s*(T[01XZBC])\s+(\d+)\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_netlist(path):
    """Cell instances of the netlist's one module, each as (instance, [(pin, net), ...]); a bus pin's bits come
    from a concatenation, most significant first."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            raise ValueError(f"netlist: expected '{token}' at token {position}, found '{found}'")

    def bits():
        """The nets of one connection, most significant first; None stands for a constant bit."""
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            take()
            found = []
            while True:
                found += bits()
                if take() == "}":
                    return found
        token = take()
        if re.match(r"\d+'", token):
            return [None] * int(token.split("'")[0])
        name = token.lstrip("\\")
        if tokens[position] == "[":
            take()
            index = take()
            expect("]")
            name = f"{name}[{index}]"
        return [name]

    cells = []
    while position < len(tokens):
        token = take()
        if token in ("module", "endmodule") or token in DECLARATIONS:
            if token == "assign":
                raise ValueError("netlist: assign statements are not handled")
            while token != "endmodule" and take() != ";":
                pass
            continue
        instance = take().lstrip("\\")
        expect("(")
        pins = []
        while tokens[position] != ")":
            expect(".")
            pin = take()
            expect("(")
            nets = bits()
            expect(")")
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                pins += [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]
            if tokens[position] == ",":
                take()
        expect(")")
        expect(";")
        cells.append((instance, pins))
    return cells


def read_saif(path, scope):
    """The header and the net entries of the scope's own level, by unescaped net name."""
    with open(path) as handle:
        text = handle.read()
    header = text[:text.index("(INSTANCE")]
    position = 0
    for name in scope.split("/"):
        match = re.compile(r"\(INSTANCE\s+" + re.escape(escape(name)) + r"\s").search(text, position)
        if not match:
            raise ValueError(f"SAIF: no instance {name} of the scope {scope}")
        position = match.end()
    match = re.compile(r"\(NET\s").search(text, position)
    if not match:
        raise ValueError(f"SAIF: the scope {scope} has no nets")
    depth = 1
    end = match.end()
    while depth:
        character = text[end]
        if character == "\\":
            end += 2
            continue
        depth += {"(": 1, ")": -1}.get(character, 0)
        end += 1
    body = text[match.end():end - 1]
    nets = {}
    for entry in SAIF_ENTRY.finditer(body):
        nets[unescape(entry.group(1))] = entry.group(2).strip()
    leftover = SAIF_ENTRY.sub("", body).strip()
    if leftover:
        raise ValueError(f"SAIF: unparsed text in the scope's nets: {leftover[:80]}")
    return header, body, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="path of the design in the SAIF, divided by /")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-share", type=float, default=0.99, help="least share of cell pins that must match")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    header, top_nets, nets = read_saif(args.saif, args.scope)
    slashed = [name for name in nets if "/" in name]
    if slashed:
        raise ValueError(f"SAIF: {len(slashed)} net names hold '/', which the reader takes as a divider ({slashed[0]})")

    pins = matched = 0
    missing = {}
    lines = [header.rstrip()]
    for name in args.scope.split("/"):
        lines.append(f"(INSTANCE {escape(name)}")
    lines.append(f"(NET{top_nets})")
    for instance, connections in cells:
        entries = []
        for pin, net in connections:
            if net is None:
                continue
            pins += 1
            if net not in nets:
                missing[net] = missing.get(net, 0) + 1
                continue
            matched += 1
            entries.append(f"({escape(pin)} {nets[net]})")
        if entries:
            lines.append(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)")
    lines.append(")" * (len(args.scope.split("/")) + 1))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    share = matched / pins if pins else 0.0
    print(f"saif pins: {len(cells)} cells, {pins} connected pins, {matched} matched ({100 * share:.2f}%), "
          f"{len(nets)} nets in the dump, {len(missing)} netlist nets missing from it")
    for net, count in sorted(missing.items(), key=lambda item: -item[1])[:10]:
        print(f"saif pins: missing {net} ({count} pins)")
    if share < args.min_share:
        print(f"saif pins: fewer than {100 * args.min_share:.0f}% of the pins matched")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
