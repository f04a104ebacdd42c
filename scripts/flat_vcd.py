#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Renames the signals of an RTL dump as the flat netlist names them.")
    parser.add_argument("dump", help="VCD file of the simulator")
    parser.add_argument("scope", help="dotted path of the design in the dump, such as tb.dut")
    parser.add_argument("output", help="VCD file to write")
    args = parser.parse_args()
    root = args.scope.split(".")

    # HEADER
    # Declarations outside the design stay where they are, since the value changes name them too.
    head = []
    inner = {}
    stack = []
    found = False
    with open(args.dump) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                if len(words) != 4 or words[3] != "$end":
                    sys.exit(f"{args.dump}: unreadable scope: {line.strip()}")
                stack.append(words[2])
                if stack == root:
                    found = True
                    head.append((line, True))
                elif stack[:len(root)] != root:
                    head.append((line, False))
                continue
            if words[0] == "$upscope":
                if not stack:
                    sys.exit(f"{args.dump}: $upscope without a scope")
                if stack[:len(root)] != root or stack == root:
                    head.append((line, False))
                stack.pop()
                continue
            if words[0] == "$var":
                if len(words) not in (6, 7) or words[-1] != "$end":
                    sys.exit(f"{args.dump}: unreadable variable: {line.strip()}")
                if stack[:len(root)] == root and len(stack) > len(root):
                    inner.setdefault(".".join(stack[len(root):]), []).append(words)
                else:
                    head.append((line, False))
                continue
            head.append((line, False))
            if words[0] == "$enddefinitions":
                break
        else:
            sys.exit(f"{args.dump}: no $enddefinitions")
        if not found:
            sys.exit(f"{args.dump}: no scope {args.scope}")

        # FLAT NAMES
        # Every signal below the design is declared again at the design's level under its dotted
        # path, which the power reader matches to a net of that name. A one-bit vector is also
        # declared without its range, since synthesis drops a [0:0] range from the net name.
        # Each instance also becomes a scope at that level, named by its dotted path, so that a
        # kit cell instantiated in the RTL names the pins of its netlist copy.
        flat = []
        for path, variables in inner.items():
            for words in variables:
                name = f"{path}.{words[4]}"
                flat.append(" ".join(words[:4] + [name] + words[5:]) + "\n")
                if len(words) == 7 and words[5] == "[0:0]":
                    flat.append(" ".join(words[:4] + [name, "$end"]) + "\n")
        for path, variables in inner.items():
            flat.append(f"$scope module {path} $end\n")
            flat.extend(" ".join(words) + "\n" for words in variables)
            flat.append("$upscope $end\n")

        # OUTPUT
        with open(args.output, "w") as output:
            for line, opens_root in head:
                output.write(line)
                if opens_root:
                    output.writelines(flat)
            for line in dump:
                output.write(line)
    count = sum(len(variables) for variables in inner.values())
    print(f"Activity dump: {count} signals in {len(inner)} instances below {args.scope}")


if __name__ == "__main__":
    main()
