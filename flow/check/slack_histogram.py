# Endpoint setup slack histogram of sign-off runs

import sys

edges_ps = [0, 10, 20, 50, 100, 200, 400]


def slacks(folder, mode, corner):
    path = f"{folder}/timing/{mode}/{corner}/sta.tsv"
    values = []
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                    continue
                try:
                    values.append(1000.0 * float(fields[4]))
                except (IndexError, ValueError):
                    sys.exit(f"slack: FAIL, {path}:{number} does not parse")
    except OSError as error:
        sys.exit(f"slack: FAIL, {error}")
    if not values:
        sys.exit(f"slack: FAIL, {path} holds no setup slack")
    return values


def counts(values):
    bins = [sum(1 for value in values if value < edges_ps[0])]
    for low, high in zip(edges_ps, edges_ps[1:]):
        bins.append(sum(1 for value in values if low <= value < high))
    bins.append(sum(1 for value in values if value >= edges_ps[-1]))
    return bins


# Read each run
if len(sys.argv) < 3:
    sys.exit("usage: slack_histogram.py MODE:CORNER FOLDER [FOLDER ...]")
mode, corner = sys.argv[1].split(":")
runs = [(folder.rstrip("/").split("/")[-1], slacks(folder, mode, corner)) for folder in sys.argv[2:]]

# Print the table
labels = [f"< {edges_ps[0]}"] + [f"{low} to {high}" for low, high in zip(edges_ps, edges_ps[1:])] + [f">= {edges_ps[-1]}"]
print(f"slack: setup at {corner} in {mode}, endpoints by slack in ps")
print(f"{'Slack, ps':<12}" + "".join(f"{name:>16}" for name, _ in runs))
for index, label in enumerate(labels):
    print(f"{label:<12}" + "".join(f"{counts(values)[index]:>16}" for _, values in runs))
print(f"{'Endpoints':<12}" + "".join(f"{len(values):>16}" for _, values in runs))
print(f"{'Worst':<12}" + "".join(f"{min(values):>16.1f}" for _, values in runs))
print(f"{'Median':<12}" + "".join(f"{sorted(values)[len(values) // 2]:>16.1f}" for _, values in runs))
