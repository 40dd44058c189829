report_failing_paths -format tsv -slack_max 0.5 -max_count 100 -file $build/reports/place_failing_paths.tsv
