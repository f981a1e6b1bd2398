# The first 3,600 regular-threshold logic cells take their LVT twins, about 5 % of the partition's 71,172.
expect: budget
replace: ^(\s+- (?!FILLER|TAP)\S+ (?!FILLER|TAPCELL|DECAP)\w+)_ASAP7_75t_R\b
with: \1_ASAP7_75t_L
count: 3600
