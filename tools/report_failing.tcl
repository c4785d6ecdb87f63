# where the time of each failing register goes: logic, wire or skew
report_failing_paths -format tsv -max_count 200 -file $reports/failing_$stage.tsv
