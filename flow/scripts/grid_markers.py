"""Markers of the kit's deck on a window of the grid: any on the spacing or width of V5 to V9, or on the widest M8 and M9, fails."""
import collections
import re
import sys
import klayout.rdb as rdb

report = rdb.ReportDatabase("")
report.load(sys.argv[1])
rules = [category.name() for category in report.each_category()]
if not rules:
    sys.exit(f"{sys.argv[1]}: the deck ran no rule")
count = collections.Counter(report.category_by_id(item.category_id()).name() for item in report.each_item())
judged = re.compile(r"V[5-9]\.(S|W)\.|M[89]\.W\.5")
failed = {rule: n for rule, n in count.items() if judged.match(rule)}
for rule, n in sorted(count.items()):
    print(f"{n:6d} {rule}{'  FAIL' if rule in failed else ''}")
print(f"{len(rules)} rules ran; {sum(failed.values())} markers in the grid's cuts and straps")
sys.exit(1 if failed else 0)
