import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
failed = False
for name in sys.argv[2:]:
    report = root / name / "report.json"
    if not report.is_file():
        print(f"{name}: no report")
        failed = True
        continue
    verdict = json.loads(report.read_text()).get("verdict", "none")
    print(f"{name}: {verdict}")
    if verdict != "PASS":
        failed = True
sys.exit(1 if failed else 0)
