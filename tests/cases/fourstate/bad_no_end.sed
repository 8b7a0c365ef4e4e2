/^END/d
