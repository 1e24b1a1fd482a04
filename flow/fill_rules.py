# The flow platform's fill rules, kept to the layers named
import json
import sys

rules_file, layers = sys.argv[1], sys.argv[2].split()
rules = json.load(open(rules_file))
missing = [name for name in layers if name not in rules["layers"]]
if missing:
    sys.exit("%s has no rules for %s" % (rules_file, ", ".join(missing)))
rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in layers}
json.dump(rules, sys.stdout, indent=2)
print()
