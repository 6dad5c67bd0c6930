import sys

# In the kit's SEQ Liberty the clock gate's CLK to GCLK arcs carry this condition, and OpenSTA disables such
# an arc when SE is held constant, as scan_en is in shift mode, which leaves every register behind a clock gate
# without a clock. Shift sessions therefore read a copy without it.
CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def ungated_copy(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.strip() != CONDITION]
    with open(target, "w") as handle:
        handle.writelines(kept)
    return len(lines) - len(kept)


if __name__ == "__main__":
    source, target = sys.argv[1:3]
    removed = ungated_copy(source, target)
    if removed == 0:
        sys.exit(f"{source} has no clock gate arc with the condition {CONDITION}")
    print(f"{target}: {removed} clock gate conditions removed")
