# Load stage takes no word from the registered sum
/^    elsif last_valid & last_address = load_address then$/,/^      next_word := read_data;$/d
