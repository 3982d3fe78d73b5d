# Load stage takes no word from the add stage
/^    elsif add_valid & add_address = load_address then$/,/^      next_word := sum;$/d
