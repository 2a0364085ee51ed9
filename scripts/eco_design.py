#!/usr/bin/env python3
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="design file of an ECO, with its sources in a patched copy")
    parser.add_argument("design")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        return f"{args.source}/{path}" if path.startswith(("rtl/", "tb/")) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
