u_tap_select\.(column_select_pending|column_zero_pending|tap_column_zero|tap_row_class|tap_row_zero)\[
