import hashlib
import json
import sys

# Each sign-off run whose parasitics the ECO record reads must have read the layout that is
# timed with them: the digest that its report gives for the DEF equals the DEF's own.
# Arguments: pairs of a sign-off report and the DEF that it must have read.
pairs = sys.argv[1:]
if not pairs or len(pairs) % 2:
    print("same-layout: give pairs of a sign-off report and a DEF")
    sys.exit(1)
failed = False
for report_path, def_path in zip(pairs[0::2], pairs[1::2]):
    try:
        inputs = json.load(open(report_path))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"same-layout: no inputs in {report_path}: {error}")
        failed = True
        continue
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    if inputs.get(def_path) != digest:
        print(f"same-layout: {report_path} did not read {def_path} as it is now "
              f"({(inputs.get(def_path) or 'not read')[:16]} against {digest[:16]})")
        failed = True
    else:
        print(f"same-layout: {report_path} read {def_path} ({digest[:16]})")
sys.exit(1 if failed else 0)
