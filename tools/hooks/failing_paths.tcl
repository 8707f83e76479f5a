# Every failing path, one bit a row, into $out/${name}_failing.tsv.
report_failing_paths -format tsv -bits -slack_max 0 -file $out/${name}_failing.tsv
