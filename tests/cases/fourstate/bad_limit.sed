s/^END /LIMIT /
