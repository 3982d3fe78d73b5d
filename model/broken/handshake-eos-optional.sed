# Set check without the rule that the highest SQ carries EOS
s/^  return eos = 1;$/  return eos <= 1;/
