# Every repair buffer is named as an ECO hold buffer.
expect: hold_area
replace: ^(\s+- )rebuffer(\d+)\b
with: \1eco_hold\2
count: 0
