#!/usr/bin/env python3
import ast
import difflib
import sys


def definitions(path):
    # Comments and layout take no part in the comparison
    found = {}
    for node in ast.parse(open(path).read(), path).body:
        if isinstance(node, ast.FunctionDef):
            found[node.name] = node
        elif isinstance(node, ast.Assign) and isinstance(node.targets[0], ast.Name):
            found[node.targets[0].id] = node
    return found


def lines(node):
    # A table is shown a row to a line, so that a difference names its row
    if isinstance(node, ast.Assign) and isinstance(node.value, ast.Tuple):
        return [f"{node.targets[0].id} = ("] + [f"    {ast.unparse(row)}," for row in node.value.elts] + [")"]
    return ast.unparse(node).splitlines()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: compare.py GENERATOR FOUND...")
    committed = definitions(sys.argv[1])
    differences = 0
    for path in sys.argv[2:]:
        found = definitions(path)
        if not found:
            print(f"{path}: nothing found")
            differences += 1
        for name, node in found.items():
            if name not in committed:
                print(f"{path}: {name} is not in the generator")
                differences += 1
            elif ast.dump(node) != ast.dump(committed[name]):
                print(f"{path}: {name} differs from the generator")
                diff = difflib.unified_diff(lines(committed[name]), lines(node), "generator", "found",
                                            lineterm="")
                print("\n".join(diff))
                differences += 1
            else:
                print(f"{path}: {name} as in the generator")
    if differences:
        sys.exit(f"compare: {differences} differences")


if __name__ == "__main__":
    main()
