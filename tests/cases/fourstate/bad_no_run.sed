/^RUN /d
