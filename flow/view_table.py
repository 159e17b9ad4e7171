import csv
import hashlib
import os
import subprocess
import sys

level, def_path, record_path, out_path = sys.argv[1:5]
root = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)


def git(*arguments):
    run = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    return run.stdout.strip() if run.returncode == 0 else None


# A checkout with changes of its own is marked, since its commit alone does not name the views' source.
commit = git("rev-parse", "HEAD")
if commit:
    changes = git("status", "--porcelain")
    if changes is None or changes:
        commit += "+changes"

sha = hashlib.sha256()
with open(def_path, "rb") as stream:
    for chunk in iter(lambda: stream.read(1 << 20), b""):
        sha.update(chunk)

with open(record_path, newline="") as stream:
    recorded = [row for row in csv.DictReader(stream) if row.get("name") == level]

with open(out_path, "w", newline="") as stream:
    out = csv.writer(stream, lineterminator="\n")
    out.writerow(["name", "figure", "value"])
    out.writerow([level, "commit", commit or ""])
    out.writerow([level, "final_def_sha256", sha.hexdigest()])
    for row in recorded:
        out.writerow([row["name"], row["figure"], row["value"]])
print(f"{level}: commit {commit or 'unknown'}, {len(recorded)} sign-off figures")
